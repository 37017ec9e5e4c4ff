Top mutant survivors
====================

We read the RTL around each of the five surviving faults against the specification and the top's bench. One of them points at a defect in the RTL. Of the other four, one is timing only and three are crossing or reset structure that no check at the ports can see.

The defect behind survivor 2 was then shown by a bench phase and fixed (``runs/top_r6.rst``, commit fe04f3a). On the new bench the top's draw (the same seed) catches 26 of 30 and 18 of 20, with survivors 2, 7, 12, 20, 102 and 103. Survivor 2 now changes only the select of a snapshot that the stale mark throws away. Survivor 12 is the late-pop condition of the reassembler stuck at 1 for lane 1, which the skew test had caught while lane 1 was its latest lane. A phase that repeats, after a core reset, the column popped before it now catches it, since no column has popped since the reset and the mutant pops lane 1's marker on its own; with it the top's draw catches 27 of 30 and 18 of 20 (CI on commit 180c1e2). The analyses of 7, 20, 102 and 103 below stand.

The analyses below propose checks inside the design for 7, 102 and 103, but none of them can stand in the top's bench. The sign-off's design check fails a bench that names anything under ``dut`` or binds to a module of the design (item bench/inside). The mutant check simulates the flat netlist that Yosys writes, in which the RTL's hierarchy and net names are gone, so a bench that names ``dut.g_lane`` does not build there and the whole check ends in an error. We confirmed both on a copy of the bench with one reference to lane 6's synchronized core reset. The bench therefore sees only the ports, and 7, 20, 102 and 103 stay survivors. The draw meets both bars with them.

**2** (wbl_lane_registers.sv:113, lane 3). With the fault, counter_select follows pending_address while counter_request is raised. pending_address only changes when a new request arrives. If that happens while the request is raised, the handshake is marked stale, and the snapshot taken with the new select is thrown away, so the answer does not change. One case is different. A request can arrive in the same cycle in which the lane raises counter_request for the previous request. No stale mark is set then, and the RTL keeps the old select, so the new read is answered with the previous read's counter. The mutant answers with the counter that was addressed. The Register file section of the specification requires that a counter read always returns the counter that it addresses, so in this case the mutant is right and the RTL is wrong. The case is reachable. Stop rx_clk of lane 3, and let an ERR_BITS read and then a SLIPS read time out. Then send a CRC_ERRORS read and restart rx_clk at a delay that moves in half core cycles across a window about 20 core cycles before the request reaches the lane, so that one run meets the cycle in which the abandoned acknowledge falls. Check every answer against CRC_ERRORS, after header and fields errors have made the counters differ. The phase would go in test_axi in tb/wbl_tb.sv (+test=axi), next to "counter reads after a timed-out read of lane %0d". It fails on the RTL as it stands. The lane should raise the request only in a cycle without a new request, or mark such a request stale. After that fix the mutant changes only a discarded snapshot, and it is equivalent.

**7** (wbl_striper.sv:241). The fault clears bit 2 of am_close in the closing compare. When that bit is set, closing turns on four flits early. The bit is set for the default AM_INTERVAL (32,768 words, am_close 4095) and for the bench's 1,024 words (127). While closing is on, the striper does not deal a group across a flit boundary, and it deals the rest of the group in the next cycle. The words, their lanes, their order and every column position stay the same, so each lane sends the same data and markers. The cost is at most one core cycle for each flit boundary in those four flits, and only where a group would straddle the boundary, which happens with groups shorter than 4 or after partial deals. The Striper paragraph of "Transmit path (top)" says the striper deals G[p] words each cycle unless words are missing or it stalls, so strictly the mutant breaks that rule. The ports do not show it. The specification fixes no transmit timing to the cycle. The goals in "Latency and throughput" still hold, because the striper deals up to 4 words a cycle against 3.76 on the line, and the transmit backlog absorbs a few cycles in each interval. The only content change we can construct is a MARKER_TIMER column that falls due inside those four flits. That column can lag by one idle cycle and so come after a newly arrived flit, and the far end checks the timer gap only with slack. No phase at the ports catches this mutant reliably. A check inside the top could count the cycles in which u_tx_path.u_striper deals fewer than min(G[p], ready words) with no stall, no column due, no restart pending, and before the last flit of the interval. It would run in the "table ..., transmit table 0,4,3,3,3,3,3,3" phase of test_tables (+test=tables), because the wrap of that table puts groups across flit boundaries.

**20** (wbl_lane_status_sync.sv:44, lane 1, receive status sync). The draw holds target_reset_n at 1 in the logic of acknowledge alone, so the lane's core reset no longer clears acknowledge, while target_value is still cleared. During a core reset core_grade and core_offset read 0 as in the RTL, so a check of those two signals during the reset would pass on this mutant. In the RTL acknowledge stays 0 through the reset, and the source side stops with request at 1 and the value it took at that toggle. After the release the target takes that value within three core cycles and the current one about a handshake round trip (roughly ten core cycles) later. With the fault acknowledge follows request_seen through the reset, so the handshake keeps running, and after the release the target waits for the next toggle and then takes the current value. The two differ only in those first few cycles. The grade goes onto rxb and into LANE_STATUS only while rx_up is 1, and rx_up stays 0 until the receive buffer handshake has finished, which takes longer. The offset field of LANE_STATUS is not gated, but a read cannot reach lane 1, past the top's bridge and six chain stops, within those cycles, and the specification gives no latency for status fields. While the rx side is held in reset, request stays 0 and both read 0. The two-state bench starts acknowledge at a random value, and the continuous handshake corrects it within one round trip. No phase at the ports can catch the fault. A four-state RTL run of any bring-up would catch it. There acknowledge starts unknown and is never cleared, so check_lanes reads an unknown offset for lane 1.

The reset of target_value, which this fault leaves alone, had no check at the ports either. The phase "core reset with every rx side held" at the end of test_core_reset (+test=core_reset) now holds every lane's rx reset across a core reset and requires that LANE_STATUS no longer shows the offset read before the core reset, since core reset clears the lane registers and a lane in rx reset has no new offset to report. An rx reset alone leaves the old offset in LANE_STATUS about half the time, so the phase repeats until each lane has shown it, which took two to six rounds over ten seeds. With target_value's reset removed by hand from the receive status sync of every lane, this phase fails and the other eleven runs pass. It does not catch survivor 20. With it, the mutant check (``signoff run signoff/wbl_top.toml --only mutants -j 2``) still reports 27 of 30 caught (1 others proved equivalent) and 18 of 20 caught (1 others proved equivalent), with survivors 2, 7, 20, 102 and 103.

**102** (wbl_lane_status_sync.sv:36, lane 7). With the condition stuck at 1, the source side no longer waits for the acknowledge. request toggles at every rx_clk edge, and held_value takes source_value at every edge, so the value is no longer held while it crosses. In a zero-delay simulation all bits of held_value change in one step, so the target always samples a whole value, only a cycle or two fresher than before. Lane 7's grade and offset reach LANE_STATUS, GRADES and the request columns slightly earlier. The specification leaves that latency open ("Receive lane" defines the grade on the rx side only), and the bench allows GRADE_SLACK for a change to reach GRADES. In silicon the fault is real. A sample taken while held_value changes can mix two values, for example a grade between 4 and 3 that was never measured, and the reweighting controller could act on it. No phase at the ports can show this in RTL simulation. It belongs to the crossing checks. An assertion bound to wbl_lane_status_sync would also catch it, requiring that request toggles only in a cycle where it equals acknowledge_seen. The assertion fires as soon as any test releases the rx reset.

**103** (wbl_reset_sync.sv:12, core reset of lane 6). stage1 keeps its value through reset. After the first release it stays 1, so each later core reset of lane 6 ends at the first core_clk edge after core_rst_n rises instead of the second. That is one cycle before the top and the other lanes, and the assertion of the reset is unchanged. The Resets section asks for release through a two-flop synchronizer. The mutant leaves only one effective stage, so in silicon core_rst_n reaches stage2 asynchronously and a metastable stage2 drives the lane's core logic. The ports show nothing. core_rst_n is asynchronous, and the separate synchronizers of the lanes and the top can already resolve one cycle apart, so the design must accept a lane that leaves core reset a cycle early. The chain buses, the buffer handshakes and the restart column do accept it, and the bench passes every core reset with it. No phase at the ports can catch it. A check would have to look inside. pulse_core_reset in tb/wbl_tb.sv could release core_rst_n at a falling edge of core_clk, then check that each lane's synchronized core reset is still asserted after the first rising edge and released after the second. The structural reset checks of the sign-off are the better place for this.
