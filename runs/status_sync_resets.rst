Status handshake: resets of their minimum length
================================================

The unit bench of ``wbl_lane_status_sync`` (``tb/wbl_status_sync_tb.sv``) at
the RTL of commit 0aa5fac, with every reset after power-on held for its
minimum (64 ns: 68 core_clk, 32 rx_clk or ptx_clk cycles, integration notes,
resets) plus 0 to 40 cycles of its clock (``+minimum_resets``), and every
take timed against the held word's last change (``+check_takes``). Gaps,
clocks, source words and the other checks are those of the untimed run.
Icarus Verilog, about 14 s a seed.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Source resets with a request in flight (per seed)
     - Shortest age of a word at a take
     - Errors
   * - grade and bit offset (rx_clk to core_clk, 9 bits)
     - 1,627 to 1,680
     - 1.844 ns
     - 0
   * - transmit weight (ptx_clk to core_clk, 3 bits)
     - 1,620 to 1,677
     - 1.843 ns
     - 0
   * - monitor settings (core_clk to rx_clk, 48 bits)
     - 1,840 to 1,882
     - 3.961 ns
     - 0

Seeds 1 to 12 all end in ``UNIT PASS``. With the resets of 1 to 90 cycles
drawn before (most of them below the minimum), the same timed run failed at
seed 1 with 443 early takes: a target reset far shorter than the minimum
clears the acknowledge while its last toggle is still in the source's
synchronizer. A reset of the minimum length ends long after the source has
seen the cleared acknowledge, so no stale toggle is left. ``make unit`` now
runs the timed bench with minimum resets as a step that must pass
(``unit-status-sync-takes``, seed 1), and the same bench catches the
handshake of ``tests/cases/status_sync_reset_in_flight.sv`` taking a word
1.812 ns after the source changed it (``unit-case-status-sync-takes``).
