module wbl_tb;
  import wbl_model_pkg::*;
  import wbl_tb_env_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_AM_INTERVAL = 12'h004;
  localparam logic [11:0] REG_MARKER_TIMER = 12'h008;
  localparam logic [11:0] REG_MARKER_WAIT = 12'h00C;
  localparam logic [11:0] REG_REQ_CAP = 12'h010;
  localparam logic [11:0] REG_TX_STATE = 12'h014;
  localparam logic [11:0] REG_TX_TABLE = 12'h018;
  localparam logic [11:0] REG_RX_STATE = 12'h01C;
  localparam logic [11:0] REG_RX_TABLE = 12'h020;
  localparam logic [11:0] REG_GRADES = 12'h024;
  localparam logic [11:0] REG_TX_DROPS = 12'h028;
  localparam logic [11:0] REG_RX_DROPS = 12'h02C;
  localparam logic [11:0] REG_OVERFLOWS = 12'h030;
  localparam logic [11:0] REG_RESYNCS = 12'h034;
  localparam logic [11:0] REG_MARKER_DROPS = 12'h038;
  localparam int LANE_STATUS = 0;
  localparam int LANE_MON_WINDOW = 1;
  localparam int LANE_MON_LIMITS = 2;
  localparam int LANE_ERR_BITS = 3;
  localparam int LANE_CRC_ERRORS = 4;
  localparam int LANE_SLIPS = 5;
  localparam int LANE_LOCK_LOSSES = 6;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;   // bench code: the master gave up at a cfg reset

  localparam real LINE_PERIOD = 1.9996;
  localparam real PTX_PERIOD = 2.000;
  localparam int SHORT_INTERVAL = 2048;
  localparam int SHORT_TIMER = 512;
  localparam int MARKER_WAIT_DEFAULT = 288;
  localparam int SATURATION_CYCLES = 16000;
  localparam real GRADE_SLACK = 60.0;    // change of the line to grade in GRADES, and one register read
  localparam real GRADE_JITTER = 20.0;   // GRADES is polled, so a change is seen up to one read late

  function automatic logic [11:0] lane_register(input int lane, input int index);
    return 12'h400 + 12'(64 * lane) + 12'(4 * index);
  endfunction

  // PORTS OF THE DUT
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  wire  [7:0]   rx_clk;
  logic [7:0]   rx_rst_n = '0;
  wire  [7:0]   rx_valid;
  wire  [511:0] rx_data;
  logic         ptx_clk = 1'b0;
  logic         ptx_rst_n = 1'b0;
  wire  [7:0]   ptx_valid;
  wire  [511:0] ptx_data;
  wire          tx_flit_valid;
  wire          tx_flit_ready;
  wire  [255:0] tx_flit_data;
  wire          rx_flit_valid;
  wire          rx_flit_ready;
  wire  [255:0] rx_flit_data;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [27:0]  scan_in = '0;
  wire  [27:0]  scan_out;

  wbl_top dut (.*);

  // LOOPBACK
  // In loopback the rx lanes run on ptx_clk and take the dut's own ptx words, which change at the
  // falling edge, half a cycle from the edge that captures them.
  wire  [7:0]   line_clk;
  wire  [7:0]   far_valid;
  wire  [511:0] far_data;
  logic [7:0]   loop_valid = '0;
  logic [511:0] loop_data = '0;

  assign rx_clk = loopback ? {LANES{ptx_clk}} : line_clk;
  assign rx_valid = loopback ? loop_valid : far_valid;
  assign rx_data = loopback ? loop_data : far_data;

  always @(negedge ptx_clk) begin
    loop_valid = ptx_valid;
    loop_data = ptx_data;
  end

  wbl_tb_far_tx far_tx (
    .rx_clk   (line_clk),
    .rx_valid (far_valid),
    .rx_data  (far_data)
  );

  wbl_tb_far_rx far_rx (
    .ptx_clk   (ptx_clk),
    .ptx_rst_n (ptx_rst_n),
    .ptx_valid (ptx_valid),
    .ptx_data  (ptx_data)
  );

  wbl_tb_flit_source source (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ptx_rst_n     (ptx_rst_n),
    .tx_flit_ready (tx_flit_ready),
    .tx_flit_valid (tx_flit_valid),
    .tx_flit_data  (tx_flit_data)
  );

  wbl_tb_flit_sink sink (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_flit_valid (rx_flit_valid),
    .rx_flit_data  (rx_flit_data),
    .rx_flit_ready (rx_flit_ready)
  );

  // CLOCKS
  real    period_ns = 0.941176;
  real    rx_ppm [LANES] = '{default: 0.0};
  real    rx_phase [LANES] = '{default: 0.0};
  bit     clocks_on = 0;
  longint core_cycles = 0;

  // cfg_clk is made in the same step as core_clk so that both edges fall in one time slot
  initial begin : core_clock
    longint edge_count;
    real start;
    edge_count = 0;
    wait (clocks_on);
    start = $realtime;
    forever begin
      edge_count++;
      #(start + edge_count * period_ns / 2.0 - $realtime);
      if (edge_count % 2 == 1) begin
        core_clk = 1'b1;
        cfg_clk = ((edge_count / 2) % 2 == 0);
        core_cycles++;
      end else begin
        core_clk = 1'b0;
      end
    end
  end

  always @(posedge core_clk) if (fe_idle()) fe_idle_cycles++;

  // With a gap the far end's source offers one flit every so many core cycles
  int fe_flit_gap = 0;
  always @(posedge core_clk) if (fe_flit_gap > 0 && core_cycles % fe_flit_gap == 0 && fe_budget >= 0) fe_budget++;

  // COLUMN LOCK
  // With a lock delay the far end writes a column that many core cycles after each dut column reaches
  // the far receiver, and only one of the same type, so that each dut column is written at the same
  // point after a column of the far end has popped, and a dut request follows each far-end announce.
  int     fe_lock_delay = -1;        // -1 leaves the columns to the far end's own timer
  longint lock_columns = 0;
  longint lock_requests = 0;
  int     lock_countdown = -1;
  bit     lock_request = 0;          // the dut column seen last was a request

  always @(posedge core_clk) begin
    if (fr_columns != lock_columns) begin
      lock_request = fr_requests != lock_requests;
      lock_countdown = fe_lock_delay;
    end
    lock_columns = fr_columns;
    lock_requests = fr_requests;
    if (fe_lock_delay >= 0 && lock_countdown == 0 && fe_column[0] == lock_request) fe_column_due = 1;
    if (lock_countdown >= 0) lock_countdown--;
  end

  bit     rx_clock_hold [LANES] = '{default: 1'b0};   // holds a stopped rx_clk low

  for (genvar i = 0; i < LANES; i++) begin : g_rx_clock
    logic clock = 1'b0;
    assign line_clk[i] = clock;
    initial begin
      longint edge_count;
      real start;
      real half;
      edge_count = 0;
      wait (clocks_on);
      start = $realtime + rx_phase[i];
      half = LINE_PERIOD * (1.0 + rx_ppm[i] * 1.0e-6) / 2.0;
      forever begin
        edge_count++;
        #(start + edge_count * half - $realtime);
        clock = rx_clock_hold[i] ? 1'b0 : ~clock;
      end
    end
  end

  initial begin : ptx_clock
    longint edge_count;
    edge_count = 0;
    wait (clocks_on);
    #0.37;
    forever begin
      edge_count++;
      #(0.37 + edge_count * PTX_PERIOD / 2.0 - $realtime);
      ptx_clk = ~ptx_clk;
    end
  end

  initial begin : scan_clock
    wait (clocks_on);
    forever #5.0 scan_clk = ~scan_clk;
  end

  // AXI4-LITE MASTER
  // The master drives and samples at the falling edge of cfg_clk, because the dut's clock passes
  // through a mux and would take a change made at the rising edge in the same cycle.
  int cfg_reset_edges = 0;
  bit axi_handshakes = 0;

  // No channel may complete a handshake while the slave is held in reset
  always @(negedge cfg_clk) begin
    if (cfg_reset_edges >= 2 && fr_started) begin
      if (axi_handshakes) bench_error("AXI handshake during cfg reset");
      if (s_axi_bvalid || s_axi_rvalid) bench_error("AXI response valid during cfg reset");
    end
    cfg_reset_edges = cfg_rst_n ? 0 : cfg_reset_edges + 1;
    axi_handshakes = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) || (s_axi_arvalid && s_axi_arready);
  end

  // order 0 sends address and data together, 1 address first, 2 data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] bresp;
    int cycles;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    response = ABORTED;
    @(negedge cfg_clk);
    if (order != 2) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr = address;
    end
    if (order != 1) begin
      s_axi_wvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = strobe;
    end
    s_axi_bready = 1'b1;
    address_taken = s_axi_awvalid && s_axi_awready;
    data_taken = s_axi_wvalid && s_axi_wready;
    response_taken = s_axi_bvalid && s_axi_bready;
    bresp = s_axi_bresp;
    forever begin
      @(negedge cfg_clk);
      cycles++;
      if (!cfg_rst_n) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        response = ABORTED;
        return;
      end
      if (response_taken) begin
        if (!(address_done && data_done)) bench_error($sformatf("AXI write response to %h before address and data", address));
        response = bresp;
        s_axi_bready = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1;
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_done = 1;
        s_axi_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !s_axi_wvalid) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      if (order == 2 && data_done && !address_done && !s_axi_awvalid) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (cycles > 1000) begin
        bench_error($sformatf("AXI write to %h got no response", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        return;
      end
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      response_taken = s_axi_bvalid && s_axi_bready;
      bresp = s_axi_bresp;
    end
  endtask

  // Call at a falling edge of cfg_clk: the address is on the bus for the next rising edge
  task automatic axi_read_now(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycles;
    bit address_done;
    bit address_taken;
    bit data_taken;
    logic [31:0] rdata;
    logic [1:0] rresp;
    cycles = 0;
    address_done = 0;
    data = '0;
    response = ABORTED;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    address_taken = s_axi_arvalid && s_axi_arready;
    data_taken = 0;
    forever begin
      @(negedge cfg_clk);
      cycles++;
      if (!cfg_rst_n) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      if (data_taken) begin
        if (!address_done) bench_error($sformatf("AXI read data from %h before its address was taken", address));
        data = rdata;
        response = rresp;
        s_axi_rready = 1'b0;
        return;
      end
      if (address_taken) begin
        address_done = 1;
        s_axi_arvalid = 1'b0;
      end
      if (cycles > 1000) begin
        bench_error($sformatf("AXI read from %h got no response", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        return;
      end
      address_taken = s_axi_arvalid && s_axi_arready;
      data_taken = s_axi_rvalid && s_axi_rready;
      rdata = s_axi_rdata;
      rresp = s_axi_rresp;
    end
  endtask

  // Read driven and sampled at the falling edge of scan_clk, which clocks the slave while scan_mode is 1
  task automatic scan_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    data = '0;
    response = ABORTED;
    @(negedge scan_clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    s_axi_rready = 1'b1;
    for (int cycles = 0; cycles < 200; cycles++) begin
      address_taken = s_axi_arvalid && s_axi_arready;
      data_taken = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      response = s_axi_rresp;
      @(negedge scan_clk);
      if (address_taken) s_axi_arvalid = 1'b0;
      if (data_taken) begin
        s_axi_rready = 1'b0;
        return;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    data = '0;
    response = ABORTED;
    bench_error($sformatf("AXI read from %h with scan_mode 1 got no response", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge cfg_clk);
    axi_read_now(address, data, response);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != OKAY) bench_error($sformatf("read of %h ended with response %0d", address, response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, response);
    if (response != OKAY) bench_error($sformatf("write of %h ended with response %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string phase);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) != (value & mask))
      bench_error($sformatf("%s: register %h reads %h, expected %h under mask %h", phase, address, data, value, mask));
  endtask

  // COUNTERS
  typedef logic [31:0] counters_t [5];
  localparam logic [11:0] COUNTER_ADDRESS [5] = '{REG_TX_DROPS, REG_RX_DROPS, REG_OVERFLOWS, REG_RESYNCS, REG_MARKER_DROPS};
  localparam string COUNTER_NAME [5] = '{"TX_DROPS", "RX_DROPS", "OVERFLOWS", "RESYNCS", "MARKER_DROPS"};
  localparam int TX_DROPS = 0;
  localparam int RX_DROPS = 1;
  localparam int OVERFLOWS = 2;
  localparam int RESYNCS = 3;
  localparam int MARKER_DROPS = 4;

  task automatic read_counters(output counters_t counters);
    for (int k = 0; k < 5; k++) read_register(COUNTER_ADDRESS[k], counters[k]);
  endtask

  // Counters outside the mask must not have moved
  task automatic expect_counters(input counters_t baseline, input logic [4:0] may_change, input string phase);
    counters_t latest;
    read_counters(latest);
    for (int k = 0; k < 5; k++)
      if (!may_change[k] && latest[k] != baseline[k])
        bench_error($sformatf("%s: %s went from %0d to %0d", phase, COUNTER_NAME[k], baseline[k], latest[k]));
  endtask

  task automatic read_lane(input int lane, input int index, output logic [31:0] data);
    read_register(lane_register(lane, index), data);
  endtask

  // WAITS
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  logic [23:0] want_rx_weights = WEIGHTS_ALL_4;

  // The far end follows requests only once every lane is in use, so that the link does not switch
  // through the partial tables that the first request columns carry.
  bit follow_requests = 1;

  function automatic bit tables_settled();
    return !fr.resync && !fe_switching() && fe_weights == want_rx_weights && fr.schedule.weights == fe_request_weights && fr.expect_countdown == 7;
  endfunction

  task automatic wait_link(input string phase, input real timeout_ns = 10000.0);
    real start;
    logic [31:0] state;
    start = $realtime;
    forever begin
      read_register(REG_RX_STATE, state);
      if (state[4] == 1'b0 && state[31:8] == 24'hFF_FFFF && tables_settled()) break;
      if ($realtime - start > timeout_ns) begin
        bench_error($sformatf("%s: link not up after %0.0f ns: RX_STATE %h, far end sends %s epoch %0d%s, receives %s epoch %0d%s", phase, timeout_ns, state,
                              weights_text(fe_weights), fe_epoch, fe_switching() ? " (switching)" : "", weights_text(fr.schedule.weights), fr.epoch,
                              fr.resync ? " (resynchronizing)" : ""));
        show_state(phase, 1);
        break;
      end
      #100;
    end
  endtask

  bit debug = 0;

  task automatic show_state(input string phase, input bit always_show = 0);
    logic [31:0] state;
    counters_t counters;
    if (!debug && !always_show) return;
    read_register(REG_RX_STATE, state);
    read_counters(counters);
    $display("%0.3f ns: %s: RX_STATE %h TX_DROPS %0d RX_DROPS %0d OVERFLOWS %0d RESYNCS %0d MARKER_DROPS %0d", $realtime, phase, state,
             counters[0], counters[1], counters[2], counters[3], counters[4]);
    for (int i = 0; i < LANES; i++) begin
      logic [31:0] value [7];
      for (int r = 0; r < 7; r++) if (r != 1 && r != 2) read_lane(i, r, value[r]);
      $display("  lane %0d: status %h err_bits %0d crc %0d slips %0d lock losses %0d", i, value[0], value[3], value[4], value[5], value[6]);
    end
  endtask

  task automatic check_tables(input string phase);
    expect_register(REG_RX_TABLE, 32'h00FF_FFFF, {8'h0, fe_weights}, {phase, " RX_TABLE"});
    expect_register(REG_TX_TABLE, 32'h00FF_FFFF, {8'h0, fr.schedule.weights}, {phase, " TX_TABLE"});
    expect_register(REG_RX_STATE, 32'h0000_001F, {27'h0, 1'b0, fe_epoch}, {phase, " RX_STATE"});
    expect_register(REG_TX_STATE, 32'h0000_017F, {23'h0, 1'b0, 1'b0, 3'd7, fr.epoch}, {phase, " TX_STATE"});
  endtask

  task automatic check_lanes(input string phase);
    for (int i = 0; i < LANES; i++) begin
      logic [31:0] status;
      read_lane(i, LANE_STATUS, status);
      if (status[2:0] != 3'b111 || status[5:3] != 3'd4 || int'(status[11:6]) != fe_offset[i] || int'(status[14:12]) != i
          || int'(status[18:16]) != weight_of(fr.schedule.weights, i))
        bench_error($sformatf("%s: LANE_STATUS of lane %0d is %h (offset %0d, transmit weight %0d expected)", phase, i, status,
                              fe_offset[i], weight_of(fr.schedule.weights, i)));
    end
  endtask

  // TRAFFIC
  task automatic start_traffic(input bit rx, input bit tx);
    fe_budget = rx ? -1 : 0;
    source_mode = tx ? 1 : 0;
  endtask

  // The far end stops following requests until the link is whole again, see recover
  task automatic open_loss(input bit rx, input bit tx);
    fe_follow = 0;
    if (rx) begin
      rx_loss_open = 1;
      mark_in_flight(DIRECTION_RX, 8'hFF);
    end
    if (tx) begin
      tx_loss_open = 1;
      mark_in_flight(DIRECTION_TX, 8'hFF);
    end
  endtask

  task automatic open_lane_loss(input int lane);
    rx_lane_loss_open[lane] = 1'b1;
    mark_in_flight(DIRECTION_RX, 8'(1 << lane));
  endtask

  task automatic close_loss();
    fe_follow = follow_requests;
    rx_loss_open = 0;
    tx_loss_open = 0;
    rx_lane_loss_open = '0;
  endtask

  // Waits until both flit streams are drained; what never arrives must have been allowed to drop
  task automatic drain(input string phase);
    real last_change;
    longint last_total;
    fe_budget = 0;
    fe_flit_gap = 0;
    source_mode = 0;
    last_change = $realtime;
    last_total = 0;
    while (rx_expected.size() + tx_expected.size() != 0 && $realtime - last_change < 3000.0) begin
      #100;
      if (rx_delivered + tx_delivered != last_total) begin
        last_total = rx_delivered + tx_delivered;
        last_change = $realtime;
      end
    end
    begin
      longint missing [2];
      missing = '{0, 0};
      while (rx_expected.size() != 0) begin
        flit_record_t record;
        record = rx_expected.pop_front();
        if (!loss_allowed(DIRECTION_RX, record)) missing[0]++;
        rx_lost++;
      end
      while (tx_expected.size() != 0) begin
        flit_record_t record;
        record = tx_expected.pop_front();
        if (!loss_allowed(DIRECTION_TX, record)) missing[1]++;
        tx_lost++;
      end
      if (missing[0] != 0) bench_error($sformatf("%s: %0d rx flits never arrived", phase, missing[0]));
      if (missing[1] != 0) bench_error($sformatf("%s: %0d tx flits never arrived", phase, missing[1]));
    end
  endtask

  task automatic measure(input int cycles, output real rx_rate, output real tx_rate);
    longint rx_start;
    longint tx_start;
    rx_start = rx_words_delivered;
    tx_start = tx_words_accepted;
    wait_cycles(cycles);
    rx_rate = real'(rx_words_delivered - rx_start) / real'(cycles);
    tx_rate = real'(tx_words_accepted - tx_start) / real'(cycles);
  endtask

  // Words per core cycle that a table carries, with three marker words per lane and column. A saturated
  // link has no idle cycles, so its columns come after AM_INTERVAL stream words only.
  function automatic real table_rate(input logic [23:0] weights, input real line_period, input int interval);
    real cycles;
    cycles = real'(interval) * 4.0 / real'(weight_sum(weights));
    return schedule_rate(weights, period_ns, line_period) * cycles / (cycles + 3.0);
  endfunction

  function automatic real dut_timer_ns();
    return real'(timer_in_force(fr_timer_cycles)) * period_ns;
  endfunction

  // CONFIGURATION
  task automatic set_intervals(input int interval, input int timer);
    if (interval > fr_am_interval) fr_am_interval = interval;
    if (timer > fr_timer_cycles) fr_timer_cycles = timer;
    write_register(REG_AM_INTERVAL, interval);
    write_register(REG_MARKER_TIMER, timer);
    fe_am_interval = interval;
    fe_timer_ns = timer * period_ns;

    // columns already under way keep the old spacing
    if (interval_in_force(interval) < interval_in_force(fr_am_interval) || timer_in_force(timer) < timer_in_force(fr_timer_cycles)) begin
      longint columns;
      real start;
      columns = fr_columns;
      start = $realtime;
      while (fr_columns < columns + 3 && $realtime - start < 3.0 * interval_in_force(fr_am_interval) * period_ns) #20;
    end
    fr_am_interval = interval;
    fr_timer_cycles = timer;
  endtask

  task automatic set_request_cap(input logic [23:0] weights);
    write_register(REG_REQ_CAP, {8'h0, weights});
    want_rx_weights = weights;
  endtask

  task automatic wait_tables(input string phase, input real timeout_ns = 30000.0);
    real start;
    start = $realtime;
    while (!tables_settled() && $realtime - start < timeout_ns) #50;
    if (!tables_settled())
      bench_error($sformatf("%s: tables did not settle: far end sends %s (wanted %s)%s, receives %s (wanted %s)", phase,
                            weights_text(fe_weights), weights_text(want_rx_weights), fe_switching() ? " switching" : "",
                            weights_text(fr.schedule.weights), weights_text(fe_request_weights)));
  endtask

  // RESETS
  task automatic assert_resets(input bit core, input bit cfg, input bit ptx, input logic [7:0] rx);
    if (core) core_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    if (ptx) ptx_rst_n = 1'b0;
    rx_rst_n = rx_rst_n & ~rx;
  endtask

  task automatic release_all_random();
    int order [11];
    for (int k = 0; k < 11; k++) order[k] = k;
    order.shuffle();
    for (int k = 0; k < 11; k++) begin
      #($urandom_range(0, 3000) / 1000.0);
      case (order[k])
        0: core_rst_n = 1'b1;
        1: cfg_rst_n = 1'b1;
        2: ptx_rst_n = 1'b1;
        default: rx_rst_n[order[k] - 3] = 1'b1;
      endcase
    end
  endtask

  task automatic program_registers(input int interval, input int timer);
    set_intervals(interval, timer);
    write_register(REG_REQ_CAP, {8'h0, want_rx_weights});
  endtask

  task automatic bring_up(input string phase);
    rx_loss_open = 1;
    tx_loss_open = 1;
    fe_follow = 0;
    fe_timer_ns = SHORT_TIMER * period_ns;
    fe_am_interval = SHORT_INTERVAL;
    assert_resets(1, 1, 1, 8'hFF);
    #80;
    fr_started = 1;
    release_all_random();
    #20;
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h5747_0100, phase);
    program_registers(SHORT_INTERVAL, SHORT_TIMER);
    wait_link(phase);
    fe_follow = follow_requests;
    close_loss();
    fr_valid_required = 1;
    show_state(phase);
  endtask

  task automatic recover(input string phase);
    fe_follow = 0;
    #300;
    wait_link(phase);
    fe_follow = follow_requests;
  endtask

  task automatic phase_start(input string phase);
    $display("%0.3f ns: %s", $realtime, phase);
  endtask

  // Core reset of the given length, with the loss windows it needs
  task automatic pulse_core_reset(input real length_ns, input string phase);
    phase_start(phase);
    fr_valid_required = 0;
    open_loss(1, 1);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    recover(phase);
    close_loss();
    fr_valid_required = 1;
  endtask

  task automatic pulse_ptx_reset(input real length_ns, input string phase);
    phase_start(phase);
    fr_valid_required = 0;
    open_loss(0, 1);
    ptx_rst_n = 1'b0;
    #(length_ns);
    ptx_rst_n = 1'b1;
    recover(phase);
    close_loss();
    fr_valid_required = 1;
  endtask

  function automatic bit fe_queues_empty();
    for (int i = 0; i < LANES; i++)
      if (fe_striper.lane_queue[i].size() != 0) return 0;
    return 1;
  endfunction

  // Waits until the loss window armed by fe_loss_countdown has opened and closed again
  task automatic wait_loss_window(input string phase);
    real start;
    start = $realtime;
    while (!(fe_loss_countdown < 0 && fe_loss_left == 0) && $realtime - start < 20000.0) #20;
    if (fe_loss_countdown >= 0 || fe_loss_left != 0) bench_error($sformatf("%s: the far end sent no announce with countdown %0d", phase, fe_loss_countdown));
  endtask

  task automatic wait_tx_handshake();
    do @(negedge core_clk); while (!(tx_flit_valid && tx_flit_ready));
  endtask

  // TESTS
  string test_name = "workload";
  int    seed = 1;
  real   watchdog_ns = 200000.0;

  int skew_percent = 100;

  task automatic configure_lanes();
    for (int i = 0; i < LANES; i++) begin
      rx_ppm[i] = real'($urandom_range(0, 200)) - 100.0;
      rx_phase[i] = real'($urandom_range(0, 1999)) / 1000.0;
      fe_skew_words[i] = $urandom_range(0, 8);
      fe_offset[i] = $urandom_range(0, 63);
    end
    case (test_name)
      "workload": begin
        for (int i = 0; i < LANES; i++) begin
          rx_ppm[i] = real'($urandom_range(0, 400)) - 200.0;
          fe_skew_words[i] = $urandom_range(0, 4);
        end
        rx_ppm[$urandom_range(0, 7)] = -200.0;
      end
      // lane 0, the farthest from the top, is the latest and its words span two captures
      "skew": begin
        fe_skew_words = '{100, 0, 37, 63, 12, 88, 50, 99};
        fe_offset = '{63, 0, 1, 32, 17, 48, 5, 62};
      end
      "ppm": for (int i = 0; i < LANES; i++) rx_ppm[i] = (i % 2 == 0) ? 200.0 : -200.0;
      // lanes that return from weight 0 are the latest to see each column
      "reweight": fe_skew_words = '{9, 10, 11, 12, 0, 1, 2, 24};
      "rx_reset": for (int i = 0; i < LANES; i++) fe_skew_words[i] = (i * 37) % 41;

      // Lane clocks at 2 ns, one core cycle apart, so that the entries of lanes 0 to 3 travel in one rxb
      // cycle. The rx edges then stay 58 ps from every core edge. Three core cycles are more than one rx
      // cycle, so the far end sends the words of lane 3 one rx cycle early, and one word of skew makes up for it.
      "tables": for (int i = 0; i < LANES; i++) begin
        rx_ppm[i] = 200.0;
        rx_phase[i] = real'(i) * period_ns;
        fe_skew_words[i] = fe_skew_words[0] + ((i == 3) ? 1 : 0);
      end
      default: ;
    endcase
    if ($value$plusargs("skew_percent=%d", skew_percent))
      for (int i = 0; i < LANES; i++) fe_skew_words[i] = fe_skew_words[i] * skew_percent / 100;
  endtask

  task automatic test_workload();
    longint columns_tx;
    longint columns_rx;
    real rx_rate;
    real tx_rate;
    counters_t baseline;
    bring_up("workload bring-up");
    set_intervals(32768, 4096);
    fe_am_interval = 32768;
    start_traffic(1, 1);
    wait_cycles(3000);
    read_counters(baseline);
    latency_enable = 1;
    columns_tx = fr_columns;
    columns_rx = fe_columns_sent;
    measure(17500, rx_rate, tx_rate);
    latency_enable = 0;
    $display("workload: %0d columns from the dut and %0d from the far end in 17500 cycles", fr_columns - columns_tx, fe_columns_sent - columns_rx);
    $display("FIGURE rx_words_per_cycle %0.4f", rx_rate);
    $display("FIGURE tx_words_per_cycle %0.4f", tx_rate);
    $display("FIGURE rx_latency_cycles %0.2f", latency_max);
    $display("workload: rx latency over %0d flits from the capture that completes the latest word, %0.2f cycles at most and %0.2f on average",
             latency_count, latency_max, latency_sum / (latency_count > 0 ? latency_count : 1));
    $display("  to the second beat, %0.2f and %0.2f to the beat that holds the word",
             word_beat_latency_max, word_beat_latency_sum / (latency_count > 0 ? latency_count : 1));
    if (rx_rate < 3.76) bench_error($sformatf("rx_words_per_cycle %0.4f misses the goal of 3.76", rx_rate));
    if (tx_rate < 3.76) bench_error($sformatf("tx_words_per_cycle %0.4f misses the goal of 3.76", tx_rate));
    if (latency_count == 0) bench_error("no rx latency was measured");
    if (latency_max > 22.0) bench_error($sformatf("rx_latency_cycles %0.2f misses the goal of 22", latency_max));
    drain("workload");
    expect_counters(baseline, 5'b0, "workload");
    check_tables("workload");

    enter_loopback("workload in loopback");
    offset_marker_payload();
    idle_pattern_payload();
  endtask

  // The rx sides are held in reset while their clocks change over. REQ_CAP 0 leaves every request column
  // empty, so that the dut never switches its transmit table on requests made while its lanes are down.
  task automatic enter_loopback(input string phase);
    phase_start(phase);
    rx_rst_n = '0;
    #20;
    loopback = 1;
    write_register(REG_REQ_CAP, 32'h0);
    write_register(REG_AM_INTERVAL, SHORT_INTERVAL);
    write_register(REG_MARKER_TIMER, SHORT_TIMER);
    #64;
    rx_rst_n = '1;
    wait_link(phase);
  endtask

  // Waits for a dut column on the idle link, so that the next flit opens an interval
  task automatic wait_column(input string phase);
    longint columns;
    real start;
    columns = fr_columns;
    start = $realtime;
    while (fr_columns == columns && $realtime - start < 3.0 * dut_timer_ns()) @(posedge core_clk);
    if (fr_columns == columns) bench_error($sformatf("%s: no column came from the dut", phase));
  endtask

  // Lane 0's first four words of an interval are crafted so that, from a scrambler restarted to all ones
  // at the marker, its line words 1 to 3 would carry the exact header and a good fields word for lane 0
  // 32 bits off its offset. The seed makes them random line bits, so the lane must not relock, and every
  // flit must arrive.
  task automatic offset_marker_payload();
    localparam string PHASE = "lane 0 payload with a header and fields word 32 bits off its offset";
    counters_t baseline;
    marker_t m;
    logic [63:0] fields;
    logic [63:0] line [4];
    logic [31:0] losses;
    logic [31:0] value;
    longint columns;
    real start;
    int tries;
    phase_start(PHASE);
    read_counters(baseline);
    read_lane(0, LANE_LOCK_LOSSES, losses);
    wait_column(PHASE);

    // fields word of the next column on lane 0
    m = '0;
    m.column = 4'(fr.last_column + 1);
    m.request = m.column[0];
    m.epoch = fr.epoch;
    m.countdown = COUNTDOWN_NONE;
    m.weights = m.request ? 24'h0 : fr.schedule.weights;
    m.count = 9'(SHORT_INTERVAL / LANES);
    fields = fields_encode(m);

    // no line word may need an escape
    tries = 0;
    do begin
      line[0] = {$urandom, $urandom};
      line[1] = {HEADER_PATTERN[31:0], $urandom};
      line[2] = {fields[31:0], HEADER_PATTERN[63:32]};
      line[3] = {$urandom, fields[63:32]};
      tries++;
    end while ((needs_escape(line[0]) || needs_escape(line[1]) || needs_escape(line[2]) || needs_escape(line[3])) && tries < 100);
    if (tries == 100) bench_error($sformatf("%s: fields word %h needs an escape", PHASE, fields));
    craft_words[0] = descramble(SCRAMBLER_START, line[0]);
    for (int k = 1; k < 4; k++) craft_words[k] = descramble(scrambler_state(line[k - 1]), line[k]);
    craft_start = source_seq;
    source_patterns = PATTERNS_OFFSET_MARKER;
    source_mode = 1;

    // two more columns, so that the lane has met its next real marker
    columns = fr_columns;
    start = $realtime;
    while (fr_columns < columns + 2 && $realtime - start < 3000.0) @(posedge core_clk);
    source_mode = 0;
    source_patterns = PATTERNS_NONE;
    write_register(REG_AM_INTERVAL, 32768);
    drain(PHASE);
    expect_counters(baseline, 5'b0, PHASE);
    read_lane(0, LANE_LOCK_LOSSES, value);
    if (value != losses) bench_error($sformatf("%s: LOCK_LOSSES of lane 0 went from %0d to %0d", PHASE, losses, value));
    read_lane(0, LANE_STATUS, value);
    if (value[2:0] != 3'b111 || value[11:6] != 6'd0) bench_error($sformatf("%s: LANE_STATUS of lane 0 is %h, offset 0 expected", PHASE, value));
  endtask

  // Every lane 0 word is crafted so that a scrambler restarted to all ones at each marker would send the
  // idle pattern, and each word would need an escape. The accepted rate on tx_flit is measured over one
  // interval's words at AM_INTERVAL 32,768, from 3/8 of an interval on, when the ingress buffer is full.
  task automatic idle_pattern_payload();
    localparam string PHASE = "lane 0 payload of idle patterns at an all-ones restart";
    localparam longint INTERVAL = 32768;
    localparam real GOAL = 3.76;
    counters_t baseline;
    logic [31:0] losses;
    logic [31:0] value;
    longint first;
    longint columns;
    longint cycles;
    real rate;
    phase_start(PHASE);
    read_counters(baseline);
    read_lane(0, LANE_LOCK_LOSSES, losses);
    wait_column(PHASE);
    craft_start = source_seq;
    craft_interval = INTERVAL / FLIT_WORDS;
    source_patterns = PATTERNS_IDLE_RESTART;
    first = tx_words_accepted;
    source_mode = 1;
    cycles = 0;
    while (tx_words_accepted - first < 3 * INTERVAL / 8 && cycles < INTERVAL) begin
      @(posedge core_clk);
      cycles++;
    end

    // one interval's words
    first = tx_words_accepted;
    columns = fr_columns;
    cycles = 0;
    while (tx_words_accepted - first < INTERVAL && cycles < 3 * INTERVAL) begin
      @(posedge core_clk);
      cycles++;
    end
    rate = real'(tx_words_accepted - first) / real'(cycles);
    $display("workload: tx_flit took %0d words in %0d cycles, %0.4f words per cycle, with %0d dut columns, lane 0 words at the idle pattern after an all-ones restart",
             tx_words_accepted - first, cycles, rate, fr_columns - columns);
    if (rate < GOAL) bench_error($sformatf("%s: tx_flit takes %0.4f words per cycle, below %0.2f", PHASE, rate, GOAL));
    if (fr_columns - columns != 1) bench_error($sformatf("%s: %0d dut columns in %0d words at AM_INTERVAL %0d", PHASE, fr_columns - columns, INTERVAL, INTERVAL));
    source_mode = 0;
    source_patterns = PATTERNS_NONE;
    drain(PHASE);
    expect_counters(baseline, 5'b0, PHASE);
    read_lane(0, LANE_LOCK_LOSSES, value);
    if (value != losses) bench_error($sformatf("%s: LOCK_LOSSES of lane 0 went from %0d to %0d", PHASE, losses, value));
  endtask

  // The steps follow one another without a return to all 4s in between. Lane 7 leaves the receive table
  // and comes back at weight 3, then lanes 0 to 3 leave and come back. The transmit table drops lane 7
  // and takes it back.
  task automatic test_reweight();
    logic [23:0] sequence_rx [4];
    logic [23:0] sequence_tx [4];
    counters_t baseline;
    sequence_rx[0] = weights_make(4,4,4,4,4,4,4,0);
    sequence_rx[1] = weights_make(4,4,4,3,3,3,3,3);
    sequence_rx[2] = weights_make(0,0,0,0,4,4,4,4);
    sequence_rx[3] = WEIGHTS_ALL_4;
    sequence_tx[0] = weights_make(4,4,4,3,3,3,3,3);
    sequence_tx[1] = weights_make(4,4,4,4,4,4,4,0);
    sequence_tx[2] = WEIGHTS_ALL_4;
    sequence_tx[3] = WEIGHTS_ALL_4;
    bring_up("reweight bring-up");
    read_counters(baseline);
    start_traffic(1, 1);
    wait_cycles(500);
    show_state("reweight traffic");
    for (int k = 0; k < 4; k++) begin
      string phase;
      phase = $sformatf("reweight step %0d to %s", k, weights_text(sequence_rx[k]));
      phase_start(phase);
      set_request_cap(sequence_rx[k]);
      fe_request_weights = sequence_tx[k];
      wait_tables(phase);
      wait_cycles(600);
      check_tables(phase);
    end
    drain("reweight");
    expect_counters(baseline, 5'b0, "reweight");
  endtask

  task automatic test_skew();
    counters_t baseline;
    // The far end writes its columns at the least spacing, and lane 0 is 100 words late
    bring_up("skew bring-up");
    read_counters(baseline);
    if (baseline[OVERFLOWS] != 0) bench_error($sformatf("skew: %0d overflows in the bring-up with columns at the least spacing", baseline[OVERFLOWS]));
    // far-end timer 100 ns beyond the skew of lane 0
    fe_timer_ns = 4.0 * fe_skew_words[0] + 100.0;
    check_lanes("skew");
    requests_for_late_lanes();

    // stall bursts at 4,4,4,3,3,3,3,3, and a switch under them
    sink_mode = 1;
    sink_stall_cycles = 20;
    sink_stall_period = 500;
    start_traffic(1, 1);
    wait_cycles(500);
    phase_start("skew at 4,4,4,4,4,4,3,1");
    set_request_cap(weights_make(4,4,4,4,4,4,3,1));
    fe_request_weights = weights_make(4,4,4,4,4,4,3,1);
    wait_tables("skew at 4,4,4,4,4,4,3,1");
    sink_mode = 0;
    wait_cycles(300);

    // mixed weights at saturation with full skew
    begin
      counters_t mixed;
      longint columns_tx;
      longint columns_rx;
      real rx_rate;
      real tx_rate;
      real rx_goal;
      real tx_goal;
      logic [23:0] weights;
      weights = weights_make(4,4,4,4,4,4,3,1);
      read_counters(mixed);
      columns_tx = fr_columns;
      columns_rx = fe_columns_sent;
      measure(SATURATION_CYCLES, rx_rate, tx_rate);
      rx_goal = 0.99 * table_rate(weights, LINE_PERIOD, SHORT_INTERVAL);
      tx_goal = 0.99 * table_rate(weights, PTX_PERIOD, SHORT_INTERVAL);
      $display("skew: %0d columns from the dut and %0d from the far end at 4,4,4,4,4,4,3,1, rx %0.4f tx %0.4f words per cycle, floors %0.4f and %0.4f",
               fr_columns - columns_tx, fe_columns_sent - columns_rx, rx_rate, tx_rate, rx_goal, tx_goal);
      if (rx_rate < rx_goal) bench_error($sformatf("skew: rx carries %0.4f words per cycle at 4,4,4,4,4,4,3,1, below %0.4f", rx_rate, rx_goal));
      if (tx_rate < tx_goal) bench_error($sformatf("skew: tx carries %0.4f words per cycle at 4,4,4,4,4,4,3,1, below %0.4f", tx_rate, tx_goal));
      expect_register(REG_OVERFLOWS, 32'hFFFF_FFFF, mixed[OVERFLOWS], "skew: OVERFLOWS at saturation with mixed weights");
      expect_counters(mixed, 5'b0, "skew at 4,4,4,4,4,4,3,1");
    end
    latency_at_full_skew();
    drain("skew");
    expect_counters(baseline, 5'b0, "skew");
    check_tables("skew");
    first_column_after_core_reset();
  endtask

  // With 0,4,0,0,4,0,0,0 in force only lanes 1 and 4 pop in step, and lane 0 pops about 190 core cycles
  // later at every column. The far end's columns are locked to the dut's, so that every dut column is
  // written while lanes 0, 5 and 7 are up and out of use. They have lost no marker, so every request
  // column carries their grades. A far end that follows the requests then switches to 4,4,4,3,3,3,3,3
  // and stays there, although after the switch column the lanes that had weight 0 are awaited again.
  task automatic requests_for_late_lanes();
    localparam string PHASE = "requests while lanes are up and out of use";
    localparam int LOCK_DELAY = 360;   // core cycles, which puts each dut column about 140 cycles after a pop
    counters_t baseline;
    logic [23:0] sparse;
    logic [23:0] mixed;
    longint requests;
    longint switches;
    real saved_timer;
    real start;
    sparse = weights_make(0,4,0,0,4,0,0,0);
    mixed = weights_make(4,4,4,3,3,3,3,3);
    phase_start(PHASE);
    follow_requests = 0;
    fe_follow = 0;
    fe_start_switch(sparse);
    want_rx_weights = sparse;
    wait_tables(PHASE);
    read_counters(baseline);

    // columns locked to the dut's
    saved_timer = fe_timer_ns;
    fe_timer_ns = 1.0e6;
    fe_lock_delay = LOCK_DELAY;
    requests = fr_requests;
    fr_requests_checked = 1;
    start = $realtime;
    while (fr_requests < requests + 3 && $realtime - start < 8.0 * dut_timer_ns()) #50;
    if (fr_requests < requests + 3) bench_error($sformatf("%s: only %0d request columns came from the dut", PHASE, fr_requests - requests));

    // far end following
    set_request_cap(mixed);
    fe_request_weights = mixed;
    follow_requests = 1;
    fe_follow = 1;
    wait_tables(PHASE);
    switches = fe_switches;
    requests = fr_requests;
    start = $realtime;
    while (fr_requests < requests + 2 && $realtime - start < 6.0 * dut_timer_ns()) #50;
    fr_requests_checked = 0;
    fe_lock_delay = -1;
    fe_timer_ns = saved_timer;
    if (fr_requests < requests + 2) bench_error($sformatf("%s: only %0d request columns came from the dut", PHASE, fr_requests - requests));
    if (fe_switches != switches)
      bench_error($sformatf("%s: the far end started %0d switches after the tables had settled at %s", PHASE, fe_switches - switches, weights_text(mixed)));
    expect_counters(baseline, 5'b0, PHASE);
    check_tables(PHASE);
  endtask

  // Latency counts from the capture that completes the latest word of a flit, the second one for a word
  // at a non-zero offset, to the flit's second beat. The far end offers about half of what the table
  // carries, with uneven gaps, so that the arrivals sweep the phases of the rx and core clocks. Skew still
  // brings some flits close behind one another, and the sink counts a flit that waits for the port from
  // its predecessor's latest word plus the two beats between their second beats.
  task automatic latency_at_full_skew();
    localparam int FLITS = 48;
    logic [23:0] mixes [7];
    real worst;
    real worst_word_beat;
    real sum;
    longint count;
    int worst_mix;
    worst = 0.0;
    worst_word_beat = 0.0;
    sum = 0.0;
    count = 0;
    worst_mix = 0;
    mixes[0] = WEIGHTS_ALL_4;
    mixes[1] = weights_make(4,4,4,3,3,3,3,3);
    mixes[2] = weights_make(4,4,4,4,4,4,3,1);
    mixes[3] = weights_make(4,0,0,0,0,0,0,0);
    mixes[4] = weights_make(3,4,4,4,4,4,4,4);
    mixes[5] = weights_make(2,4,4,4,4,4,4,4);
    mixes[6] = weights_make(1,4,4,4,4,4,4,4);
    source_mode = 0;
    foreach (mixes[m]) begin
      string phase;
      int gap;
      phase = $sformatf("rx latency at full skew with %s", weights_text(mixes[m]));
      phase_start(phase);
      fe_budget = 0;
      set_request_cap(mixes[m]);
      wait_tables(phase);
      wait_cycles(300);

      // paced flits
      gap = int'(2.0 * FLIT_WORDS / schedule_rate(mixes[m], period_ns, LINE_PERIOD));
      latency_max = 0.0;
      latency_count = 0;
      latency_sum = 0.0;
      word_beat_latency_max = 0.0;
      word_beat_latency_sum = 0.0;
      port_latency_max = 0.0;
      port_latency_sum = 0.0;
      port_latency_worst_lane = -1;
      port_word_beat_latency_max = 0.0;
      latest_word_lanes = '{default: 0};
      previous_seq = -1;
      latency_enable = 1;
      repeat (FLITS) begin
        fe_budget++;
        wait_cycles(gap + $urandom_range(0, 3));
      end
      wait_cycles(400);
      latency_enable = 0;

      $display("skew: rx latency with %s over %0d flits from the capture that completes the latest word: worst %0.2f cycles (lane %0d) and mean %0.2f",
               weights_text(mixes[m]), latency_count, port_latency_max, port_latency_worst_lane,
               port_latency_sum / (latency_count > 0 ? latency_count : 1));
      $display("  to the second beat, %0.2f to the beat that holds the word, %0.2f to the second beat with waits behind the previous flit; latest word on lane 0 in %0d flits",
               port_word_beat_latency_max, latency_max, latest_word_lanes[0]);
      if (latency_count < FLITS / 2) bench_error($sformatf("%s: only %0d of %0d flits were measured", phase, latency_count, FLITS));
      if (latest_word_lanes[0] == 0) bench_error($sformatf("%s: no flit had its latest word on lane 0", phase));
      sum += port_latency_sum;
      count += latency_count;
      if (port_word_beat_latency_max > worst_word_beat) worst_word_beat = port_word_beat_latency_max;
      if (port_latency_max > worst) begin
        worst = port_latency_max;
        worst_mix = m;
      end
    end
    $display("FIGURE rx_latency_worst_cycles %0.2f", worst);
    $display("skew: worst rx latency %0.2f cycles with %s and mean %0.2f over %0d flits, %0.2f to the beat that holds the latest word, lane 0 at %0d words of skew and offset %0d",
             worst, weights_text(mixes[worst_mix]), sum / (count > 0 ? count : 1), count, worst_word_beat, fe_skew_words[0], fe_offset[0]);
    if (worst > 22.0)
      bench_error($sformatf("rx_latency_worst_cycles %0.2f with %s exceeds the bound of 22", worst, weights_text(mixes[worst_mix])));
  endtask

  // The core is held in reset while the far end's column number goes back by one, so that the first
  // column after the reset carries the column, epoch and type that the core popped last. No column has
  // popped since the reset, so that marker is not late: lane 1, the earliest, keeps it for about 210
  // cycles until lane 0, the latest, has its own, and the column then pops with every lane.
  task automatic first_column_after_core_reset();
    localparam string PHASE = "first column after a core reset repeats the last column popped";
    counters_t baseline;
    logic [31:0] state;
    logic [3:0] last;
    real saved_timer;
    real start;
    phase_start(PHASE);
    fe_budget = 0;
    source_mode = 0;
    start = $realtime;
    while (rx_expected.size() != 0 && $realtime - start < 3000.0) #50;
    open_loss(1, 1);
    fr_valid_required = 0;
    saved_timer = fe_timer_ns;
    fe_timer_ns = 1.0e6;
    #100;
    if (fe_switching()) bench_error($sformatf("%s: the far end is switching tables", PHASE));

    // The last column before the reset is an announce, since a request carries the core's transmit epoch,
    // which the reset restarts. Column 0 is left out, as its column and type bits are 0 like an empty head's.
    while (!(fe_column[0] && fe_column != 4'd1)) begin
      fe_column_due = 1;
      while (fe_column_due) #5;
    end
    last = fe_column - 4'd1;
    #600;

    // The core sees no column while it is in reset, so the far end's column number is set back there
    core_rst_n = 1'b0;
    #400;
    fe_column = last;
    #400;
    core_rst_n = 1'b1;
    start = $realtime;
    do begin
      #50;
      read_register(REG_RX_STATE, state);
    end while (state[23:16] != 8'hFF && $realtime - start < 2000.0);
    if (state[23:16] != 8'hFF) bench_error($sformatf("%s: RX_STATE %h, not every lane up after the core reset", PHASE, state));
    read_counters(baseline);

    // first column after the reset
    fe_column_due = 1;
    start = $realtime;
    do begin
      #50;
      read_register(REG_RX_STATE, state);
    end while (!(state[4] == 1'b0 && state[15:8] == 8'hFF) && $realtime - start < 1500.0);
    if (state[4:0] != {1'b0, fe_epoch} || state[15:8] != 8'hFF)
      bench_error($sformatf("%s: RX_STATE %h %0.0f ns after the far end sent column %0d again, epoch %0d with every lane in use expected", PHASE,
                            state, $realtime - start, last, fe_epoch));
    if (fe_column != 4'(last + 1)) bench_error($sformatf("%s: the far end sent column %0d before the check", PHASE, fe_column - 4'd1));
    expect_counters(baseline, 5'b0, PHASE);

    // link restored
    fe_timer_ns = saved_timer;
    recover(PHASE);
    close_loss();
    fr_valid_required = 1;
    check_tables(PHASE);
  endtask

  task automatic test_ppm();
    counters_t baseline;
    real rx_rate;
    real tx_rate;
    real rx_goal;
    bring_up("ppm bring-up");
    read_counters(baseline);
    start_traffic(1, 1);
    wait_cycles(1000);
    measure(8000, rx_rate, tx_rate);
    rx_goal = 0.995 * table_rate(WEIGHTS_ALL_4, LINE_PERIOD * (1.0 + 200.0e-6), SHORT_INTERVAL);
    $display("ppm: rx %0.4f tx %0.4f words per cycle, rx floor %0.4f", rx_rate, tx_rate, rx_goal);
    if (rx_rate < rx_goal) bench_error($sformatf("ppm: rx %0.4f words per cycle, below %0.4f", rx_rate, rx_goal));
    drain("ppm");
    expect_counters(baseline, 5'b0, "ppm");
    check_lanes("ppm");
    columns_at_least_spacing();
  endtask

  // AM_INTERVAL and MARKER_TIMER below the striper's minimums read back as written, but the columns on
  // the ptx lanes stay at least 2,048 stream words or 512 idle cycles apart, at saturation and when idle.
  task automatic columns_at_least_spacing();
    int intervals [3];
    int timers [3];
    counters_t baseline;
    intervals = '{0, 64, 1024};
    timers = '{0, 16, 300};
    read_counters(baseline);
    for (int k = 0; k < 3; k++) begin
      string phase;
      longint close;
      longint columns;
      phase = $sformatf("columns at AM_INTERVAL %0d and MARKER_TIMER %0d", intervals[k], timers[k]);
      phase_start(phase);
      close = fr_close_columns;
      columns = fr_columns;
      set_intervals(intervals[k], timers[k]);
      expect_register(REG_AM_INTERVAL, 32'hFFFF_FFFF, intervals[k], {phase, " AM_INTERVAL"});
      expect_register(REG_MARKER_TIMER, 32'hFFFF_FFFF, timers[k], {phase, " MARKER_TIMER"});
      start_traffic(1, 1);
      wait_cycles(1800);
      source_mode = 0;
      wait_cycles(1800);
      $display("ppm: %0d columns from the dut at AM_INTERVAL %0d and MARKER_TIMER %0d", fr_columns - columns, intervals[k], timers[k]);
      if (fr_columns - columns < 5) bench_error($sformatf("%s: only %0d columns came from the dut", phase, fr_columns - columns));
      if (fr_close_columns != close) bench_error($sformatf("%s: %0d columns closer than the least spacing", phase, fr_close_columns - close));
    end
    set_intervals(SHORT_INTERVAL, SHORT_TIMER);
    drain("least spacing");
    expect_counters(baseline, 5'b0, "columns at the least spacing");
  endtask

  function automatic longint escapes_total(input bit far_end);
    longint total;
    total = 0;
    for (int i = 0; i < LANES; i++) total += far_end ? fe_escapes_sent[i] : fr_escapes[i];
    return total;
  endfunction

  // Flits made from the scrambler states that their words will meet, so that words 0 to 6 scramble to a
  // control pattern or to a few bits from one. Each end sends one flit at a time, once the last one has
  // arrived, since only then are the states known. A flit dealt behind a marker meets the marker's seed
  // instead and counts for nothing. Both ends must send the near words behind an escape, and each must
  // arrive as data.
  task automatic escaped_payloads();
    localparam string PHASE = "payloads that scramble to control patterns";
    localparam int FLITS = 16;
    counters_t baseline;
    longint sent;
    longint received;
    longint tx_start;
    int rx_flits;
    int tx_flits;
    bit injected;
    logic [31:0] bits_before;
    logic [31:0] bits_after;
    real start;
    phase_start(PHASE);
    start_traffic(0, 0);
    start = $realtime;
    while (!(rx_expected.size() == 0 && tx_expected.size() == 0 && fe_queues_empty()) && $realtime - start < 3000.0) @(posedge core_clk);
    read_counters(baseline);
    read_lane(3, LANE_ERR_BITS, bits_before);
    sent = escapes_total(1);
    received = escapes_total(0);
    fe_patterns = PATTERNS_SCRAMBLED;
    source_patterns = PATTERNS_SCRAMBLED;
    rx_flits = 0;
    tx_flits = 0;
    tx_start = source_seq;
    injected = 0;
    start = $realtime;
    while ((rx_flits < FLITS || tx_flits < FLITS) && $realtime - start < 20000.0) begin
      @(posedge core_clk);

      // one bit in an escape word, halfway
      if (rx_flits == FLITS / 2 && !injected) begin
        fe_inject_escape[3] = 64'h0000_0000_0040_0000;
        injected = 1;
      end

      if (rx_flits < FLITS && fe_budget == 0 && fe_flit_fill == FLIT_WORDS && fe_queues_empty() && rx_expected.size() == 0) begin
        fe_budget = 1;
        rx_flits++;
      end

      // The source makes a flit at the falling edge while its mode is 1, and the flit waits for its
      // handshake once the mode is back at 0.
      if (tx_flits < FLITS && source_seq - tx_start == tx_flits && tx_expected.size() == 0 && !fr.resync) begin
        source_mode = 1;
        tx_flits++;
      end else begin
        source_mode = 0;
      end
    end
    source_mode = 0;
    if (rx_flits < FLITS || tx_flits < FLITS) bench_error($sformatf("%s: only %0d and %0d flits were sent", PHASE, rx_flits, tx_flits));
    wait_cycles(300);
    $display("errors: %0d escapes sent by the far end, %0d received from the dut over %0d flits each way", escapes_total(1) - sent,
             escapes_total(0) - received, FLITS);
    if (escapes_total(1) - sent < FLITS) bench_error($sformatf("%s: the far end sent only %0d escapes", PHASE, escapes_total(1) - sent));
    if (escapes_total(0) - received < FLITS) bench_error($sformatf("%s: the dut sent only %0d escapes", PHASE, escapes_total(0) - received));
    if (fe_inject_escape[3] != 0) bench_error($sformatf("%s: no escape was sent on lane 3", PHASE));
    read_lane(3, LANE_ERR_BITS, bits_after);
    if (bits_after != bits_before + 1)
      bench_error($sformatf("%s: ERR_BITS of lane 3 went from %0d to %0d after one bit error in an escape", PHASE, bits_before, bits_after));
    expect_counters(baseline, 5'b0, PHASE);
    fe_patterns = PATTERNS_PLAIN;
    source_patterns = PATTERNS_PLAIN;
    start_traffic(1, 1);
  endtask

  // Arms a fields error on a lane and waits until the marker has left
  task automatic corrupt_fields(input int lane, input logic [63:0] mask);
    fe_inject_fields[lane] = mask;
    while (fe_inject_fields[lane] != 0) @(posedge core_clk);
  endtask

  // Resets the rx side of a lane, lets it lock at the next marker, and then spoils fields words
  task automatic bad_fields_after_lock(input int lane);
    longint headers;
    longint fields;
    rx_rst_n[lane] = 1'b0;
    #64;
    headers = fe_header_count[lane];
    while (fe_header_count[lane] == headers) @(posedge core_clk);
    #10;
    rx_rst_n[lane] = 1'b1;
    fields = fe_fields_sent[lane];
    while (fe_fields_sent[lane] == fields) @(posedge core_clk);
    for (int k = 0; k < 3; k++) corrupt_fields(lane, 64'h0000_0000_0000_0001 << k);
    fields = fe_fields_sent[lane];
    while (fe_fields_sent[lane] < fields + 2) @(posedge core_clk);
    for (int k = 0; k < 3; k++) corrupt_fields(lane, 64'h0000_0000_0000_0100 << k);
    wait_cycles(100);
  endtask

  task automatic test_errors();
    logic [31:0] value [8];
    logic [31:0] later;
    counters_t baseline;
    real rx_rate;
    real tx_rate;

    // payload patterns at weight 2
    bring_up("errors bring-up");
    fe_patterns = PATTERNS_PLAIN;
    source_patterns = PATTERNS_PLAIN;
    set_request_cap(weights_make(4,4,4,4,4,4,4,2));
    fe_request_weights = weights_make(4,4,4,4,4,4,4,2);
    wait_tables("patterns");
    read_counters(baseline);
    start_traffic(1, 1);
    wait_cycles(3000);
    expect_counters(baseline, 5'b0, "patterns");
    escaped_payloads();

    // one bit in an idle word
    phase_start("one bit error in an idle word on lane 7");
    read_lane(7, LANE_ERR_BITS, value[0]);
    read_lane(7, LANE_SLIPS, value[1]);
    fe_inject_idle[7] = 64'h0000_0000_0000_2000;
    wait_cycles(300);
    if (fe_inject_idle[7] != 0) bench_error("errors: no idle word was sent on lane 7");
    read_lane(7, LANE_ERR_BITS, later);
    if (later != value[0] + 1) bench_error($sformatf("errors: ERR_BITS of lane 7 went from %0d to %0d after one bit error in an idle", value[0], later));
    expect_register(lane_register(7, LANE_SLIPS), 32'hFFFF_FFFF, value[1], "errors: SLIPS after an idle bit error");
    expect_counters(baseline, 5'b0, "idle bit error");

    // two bits in a header are still a header
    phase_start("two bit errors in a header on lane 2");
    read_lane(2, LANE_ERR_BITS, value[0]);
    fe_inject_header[2] = 64'h0100_0000_0000_0010;
    while (!(fe_inject_header[2] == 0)) @(posedge core_clk);
    wait_cycles(300);
    read_lane(2, LANE_ERR_BITS, later);
    if (later != value[0] + 2) bench_error($sformatf("errors: ERR_BITS of lane 2 went from %0d to %0d after two bit errors in a header", value[0], later));
    expect_counters(baseline, 5'b0, "header bit errors");

    // fields error on a scheduled lane
    phase_start("fields error on lane 3");
    read_lane(3, LANE_CRC_ERRORS, value[0]);
    open_loss(1, 0);
    corrupt_fields(3, 64'h0000_0100_0000_0000);
    wait_link("fields error");
    close_loss();
    read_lane(3, LANE_CRC_ERRORS, later);
    if (later != value[0] + 1) bench_error($sformatf("errors: CRC_ERRORS of lane 3 went from %0d to %0d", value[0], later));

    // three bits in a header make it data
    phase_start("three bit errors in a header on lane 4");
    read_lane(4, LANE_SLIPS, value[0]);
    open_loss(1, 0);
    fe_inject_header[4] = 64'h0000_1000_0100_0001;
    while (!(fe_inject_header[4] == 0)) @(posedge core_clk);
    wait_cycles(600);
    wait_link("header error");
    close_loss();
    read_lane(4, LANE_SLIPS, later);
    if (later == value[0]) bench_error("errors: a lost header on lane 4 was not counted as a slip");

    // four bad fields words in a row lose lock
    phase_start("four bad fields words on lane 5");
    read_lane(5, LANE_LOCK_LOSSES, value[0]);
    open_loss(1, 0);
    for (int k = 0; k < 4; k++) corrupt_fields(5, 64'h0000_0000_0001_0000 << k);
    wait_link("lock loss");
    close_loss();
    read_lane(5, LANE_LOCK_LOSSES, later);
    if (later != value[0] + 1) bench_error($sformatf("errors: LOCK_LOSSES of lane 5 went from %0d to %0d", value[0], later));

    // Bad fields words in a row after a first lock: three, two good ones, three more, and later four.
    // The bad-marker count starts at 0 at the lock and restarts at every good fields word, so only
    // the four in a row lose lock.
    phase_start("bad fields words after the first lock of lanes 0, 3, 4 and 6");
    begin
      int first_lock_lanes [4];
      int finished;
      first_lock_lanes = '{0, 3, 4, 6};
      open_loss(1, 0);
      finished = 0;
      for (int j = 0; j < 4; j++) begin
        automatic int lane = first_lock_lanes[j];
        fork
          begin
            bad_fields_after_lock(lane);
            finished++;
          end
        join_none
      end
      while (finished != 4) @(posedge core_clk);
      foreach (first_lock_lanes[j]) begin
        read_lane(first_lock_lanes[j], LANE_LOCK_LOSSES, later);
        if (later != 0) bench_error($sformatf("errors: LOCK_LOSSES of lane %0d reads %0d after three bad fields words in a row at most", first_lock_lanes[j], later));
        read_lane(first_lock_lanes[j], LANE_CRC_ERRORS, later);
        if (later != 6) bench_error($sformatf("errors: CRC_ERRORS of lane %0d reads %0d after six bad fields words", first_lock_lanes[j], later));
      end
      finished = 0;
      for (int j = 0; j < 4; j++) begin
        automatic int lane = first_lock_lanes[j];
        fork
          begin
            for (int k = 0; k < 4; k++) corrupt_fields(lane, 64'h0000_0000_0000_1000 << k);

            // Lanes 0 and 6 also move their bit offset once the last bad fields word has arrived.
            // A hunting lane then locks afresh, and only a lane still locked would count a relock.
            if (lane == 0 || lane == 6) begin
              #60;
              fe_offset[lane] = (fe_offset[lane] + 23) % 64;
            end
            finished++;
          end
        join_none
      end
      while (finished != 4) @(posedge core_clk);
      recover("four bad fields words after the first lock");
      close_loss();
      foreach (first_lock_lanes[j]) begin
        read_lane(first_lock_lanes[j], LANE_LOCK_LOSSES, later);
        if (later != 1) bench_error($sformatf("errors: LOCK_LOSSES of lane %0d reads %0d after four bad fields words in a row", first_lock_lanes[j], later));
        read_lane(first_lock_lanes[j], LANE_CRC_ERRORS, later);
        if (later != 10) bench_error($sformatf("errors: CRC_ERRORS of lane %0d reads %0d after ten bad fields words", first_lock_lanes[j], later));
      end
    end

    // A header at another bit offset whose fields word carries an illegal weight or countdown causes
    // no relock and is not counted. The words around it read as data at the lock offset, so the rx
    // stream stops until the column after them has passed.
    phase_start("illegal fields words at other bit offsets on lanes 0 and 2");
    fe_budget = 0;
    begin
      real start;
      longint columns;
      logic [31:0] losses [2];
      logic [31:0] slips [2];
      start = $realtime;
      while (rx_expected.size() != 0 && $realtime - start < 3000.0) #50;
      for (int n = 0; n < 2; n++) begin
        read_lane(2 * n, LANE_LOCK_LOSSES, losses[n]);
        read_lane(2 * n, LANE_SLIPS, slips[n]);
      end
      open_loss(1, 0);
      for (int k = 0; k < 3; k++) begin
        for (int n = 0; n < 2; n++) begin
          marker_t m;
          m = '0;
          m.lane = 3'(2 * n);
          m.countdown = COUNTDOWN_NONE;
          m.weights = WEIGHTS_ALL_4;
          case (k)
            0: m.weights[3*3 +: 3] = 3'd5;
            1: m.weights[3*5 +: 3] = 3'd6;
            default: m.countdown = 3'd5;
          endcase
          fe_foreign_fields[2 * n] = fields_encode(m);
          fe_foreign_shift[2 * n] = 11 + 17 * k + 5 * n;
        end
        while (fe_foreign_shift[0] != 0 || fe_foreign_shift[2] != 0) @(posedge core_clk);
        wait_cycles(100);
      end
      columns = fe_columns_sent;
      while (fe_columns_sent < columns + 2) @(posedge core_clk);
      recover("illegal fields words at other bit offsets");
      close_loss();
      fe_budget = -1;
      for (int n = 0; n < 2; n++) begin
        read_lane(2 * n, LANE_LOCK_LOSSES, later);
        if (later != losses[n])
          bench_error($sformatf("errors: LOCK_LOSSES of lane %0d went from %0d to %0d after illegal fields words at other offsets", 2 * n, losses[n], later));
        read_lane(2 * n, LANE_SLIPS, later);
        if (later == slips[n]) bench_error($sformatf("errors: three data words too many on lane %0d were not counted as a slip", 2 * n));
        read_lane(2 * n, LANE_STATUS, later);
        if (int'(later[11:6]) != fe_offset[2 * n] || later[2:0] != 3'b111)
          bench_error($sformatf("errors: LANE_STATUS of lane %0d is %h after illegal fields words at other offsets, offset %0d expected", 2 * n, later,
                                fe_offset[2 * n]));
      end
    end

    // bad markers on a lane of weight 0 stop nothing
    phase_start("lane 7 at weight 0");
    set_request_cap(weights_make(4,4,4,4,4,4,4,0));
    wait_tables("weight 0 lane");
    wait_cycles(500);
    read_counters(baseline);
    phase_start("fields error on lane 7 of weight 0");
    corrupt_fields(7, 64'h0000_0000_8000_0000);
    measure(1500, rx_rate, tx_rate);
    if (rx_rate < 0.97 * table_rate(weights_make(4,4,4,4,4,4,4,0), LINE_PERIOD, SHORT_INTERVAL))
      bench_error($sformatf("errors: rx carries %0.4f words per cycle after a bad fields word on lane 7 of weight 0", rx_rate));
    expect_counters(baseline, 5'b10000, "fields error on lane 7 of weight 0");
    read_counters(baseline);
    phase_start("header error on lane 7 of weight 0");
    fe_inject_header[7] = 64'h8000_0000_0001_0001;
    measure(3000, rx_rate, tx_rate);
    if (rx_rate < 0.97 * table_rate(weights_make(4,4,4,4,4,4,4,0), LINE_PERIOD, SHORT_INTERVAL))
      bench_error($sformatf("errors: rx carries %0.4f words per cycle after a lost header on lane 7 of weight 0", rx_rate));
    expect_counters(baseline, 5'b10000, "header error on lane 7 of weight 0");
    set_request_cap(WEIGHTS_ALL_4);
    wait_tables("errors end");
    drain("errors");
    check_monitor();
  endtask

  // GRADE MONITOR
  real grade_time [$];
  int  grade_value [$];

  // Reads GRADES for the given time and records every change of one lane's grade, the first read included
  task automatic watch_grade(input int lane, input real duration_ns);
    real stop;
    logic [31:0] value;
    stop = $realtime + duration_ns;
    grade_time.delete();
    grade_value.delete();
    while ($realtime < stop) begin
      read_register(REG_GRADES, value);
      if (grade_value.size() == 0 || grade_value[$] != int'(value[3*lane +: 3])) begin
        grade_time.push_back($realtime);
        grade_value.push_back(int'(value[3*lane +: 3]));
      end
    end
  endtask

  function automatic string grade_history(input real start);
    string text;
    text = "";
    foreach (grade_value[k]) text = {text, $sformatf(" %0d at +%0.0f ns", grade_value[k], grade_time[k] - start)};
    return text;
  endfunction

  // A lower candidate must be in force within two windows of the change, one of them cut
  task automatic expect_fall(input int lane, input int target, input real start, input real window_ns, input string phase);
    bit reached;
    reached = 0;
    for (int k = 1; k < grade_value.size(); k++) begin
      if (grade_value[k] > grade_value[k - 1]) bench_error($sformatf("%s: grade of lane %0d rose:%s", phase, lane, grade_history(start)));
      if (grade_value[k] < target) bench_error($sformatf("%s: grade of lane %0d fell below %0d:%s", phase, lane, target, grade_history(start)));
      if (grade_value[k] == target) begin
        reached = 1;
        if (grade_time[k] - start > 2.0 * window_ns + GRADE_SLACK)
          bench_error($sformatf("%s: grade of lane %0d reached %0d only after %0.0f ns, windows of %0.0f ns:%s", phase, lane, target,
                                grade_time[k] - start, window_ns, grade_history(start)));
      end
    end
    if (!reached || grade_value[$] != target) bench_error($sformatf("%s: grade of lane %0d did not fall to %0d:%s", phase, lane, target, grade_history(start)));
  endtask

  // A higher candidate takes effect after two windows in a row give it, then one step per window
  task automatic expect_rise(input int lane, input int from, input int target, input real start, input real window_ns, input string phase);
    real previous;
    previous = start;
    if (grade_value[0] != from) bench_error($sformatf("%s: grade of lane %0d was %0d at the start, not %0d", phase, lane, grade_value[0], from));
    for (int k = 1; k < grade_value.size(); k++) begin
      if (grade_value[k] != grade_value[k - 1] + 1)
        bench_error($sformatf("%s: grade of lane %0d went from %0d to %0d:%s", phase, lane, grade_value[k - 1], grade_value[k], grade_history(start)));
      if (grade_time[k] - previous < window_ns - GRADE_JITTER)
        bench_error($sformatf("%s: grade of lane %0d rose to %0d %0.0f ns after the last change, windows of %0.0f ns:%s", phase, lane, grade_value[k],
                              grade_time[k] - previous, window_ns, grade_history(start)));

      // the window cut by the change, two in a row, then one per step
      if ((k == 1 && grade_time[k] - previous > 3.0 * window_ns + GRADE_SLACK) || (k > 1 && grade_time[k] - previous > window_ns + GRADE_JITTER))
        bench_error($sformatf("%s: grade of lane %0d rose to %0d only %0.0f ns after the last change, windows of %0.0f ns:%s", phase, lane, grade_value[k],
                              grade_time[k] - previous, window_ns, grade_history(start)));
      previous = grade_time[k];
    end
    if (grade_value[$] != target) bench_error($sformatf("%s: grade of lane %0d did not rise to %0d:%s", phase, lane, target, grade_history(start)));
  endtask

  task automatic expect_grades(input logic [23:0] grades, input string phase);
    logic [31:0] value;
    expect_register(REG_GRADES, 32'h00FF_FFFF, {8'h0, grades}, {phase, " GRADES"});
    for (int i = 0; i < LANES; i++) begin
      read_lane(i, LANE_STATUS, value);
      if (value[5:3] != grades[3*i +: 3])
        bench_error($sformatf("%s: LANE_STATUS of lane %0d shows grade %0d, %0d expected", phase, i, value[5:3], grades[3*i +: 3]));
    end
  endtask

  // Idle link, so every line word but a fields or seed word is a control word. Every idle and header on a lane
  // carries the same number of bit errors, which gives an exact error count per window:
  // 0 bits gives grade 4, 1 bit (32 per window) grade 3, 2 bits (64) grade 1.
  task automatic check_monitor();
    localparam int WINDOW = 32;
    localparam logic [31:0] LIMITS = {8'd72, 8'd48, 8'd40, 8'd4};
    localparam int FIELDS_WINDOW = 255;
    real window_ns;
    real start;
    logic [31:0] value;
    logic [31:0] bits_before;
    longint requests;
    window_ns = WINDOW * LINE_PERIOD;
    phase_start("margin monitor");
    follow_requests = 0;
    fe_follow = 0;
    for (int lane = 2; lane < LANES; lane += 4) begin
      write_register(lane_register(lane, LANE_MON_WINDOW), WINDOW);
      write_register(lane_register(lane, LANE_MON_LIMITS), LIMITS);
      expect_register(lane_register(lane, LANE_MON_WINDOW), 32'h0000_FFFF, WINDOW, "MON_WINDOW");
      expect_register(lane_register(lane, LANE_MON_LIMITS), 32'hFFFF_FFFF, LIMITS, "MON_LIMITS");
    end

    // Lane 4 gets the same errors as lane 6 but a window of 32,800 words, which closes long after this test
    write_register(lane_register(4, LANE_MON_WINDOW), 32'h8000 + WINDOW);
    write_register(lane_register(4, LANE_MON_LIMITS), LIMITS);
    expect_register(lane_register(4, LANE_MON_WINDOW), 32'h0000_FFFF, 32'h8000 + WINDOW, "MON_WINDOW of lane 4");
    #(4.0 * window_ns);
    expect_grades(WEIGHTS_ALL_4, "monitor without errors");
    read_lane(6, LANE_ERR_BITS, bits_before);

    phase_start("one bit in every control word of lane 6");
    fe_control_error_bits[6] = 1;
    fe_control_error_bits[4] = 1;
    start = $realtime;
    watch_grade(6, 3.0 * window_ns + GRADE_SLACK);
    $display("monitor: lane 6 at one bit per word, grade of lane 6%s", grade_history(start));
    expect_fall(6, 3, start, window_ns, "lane 6 at one bit per word");

    phase_start("two bits in every control word of lane 2");
    fe_control_error_bits[2] = 2;
    start = $realtime;
    watch_grade(2, 3.0 * window_ns + GRADE_SLACK);
    $display("monitor: lane 2 at two bits per word, grade of lane 2%s", grade_history(start));
    expect_fall(2, 1, start, window_ns, "lane 2 at two bits per word");
    expect_grades(weights_make(4,4,1,4,4,4,3,4), "monitor with lane 2 at 1 and lane 6 at 3");

    // request columns carry the grades, capped by REQ_CAP
    requests = fr_requests;
    start = $realtime;
    while (fr_requests < requests + 2 && $realtime - start < 6.0 * dut_timer_ns()) #20;
    if (fr_requests < requests + 2) bench_error("monitor: no request column came from the dut");
    else if (fr_last_request.weights != weights_make(4,4,1,4,4,4,3,4))
      bench_error($sformatf("monitor: request column carries %s with grades 4,4,1,4,4,4,3,4", weights_text(fr_last_request.weights)));

    phase_start("one bit in every control word of lane 2");
    fe_control_error_bits[2] = 1;
    start = $realtime;
    watch_grade(2, 6.0 * window_ns + GRADE_SLACK);
    $display("monitor: lane 2 from two bits to one bit per word, grade of lane 2%s", grade_history(start));
    expect_rise(2, 1, 3, start, window_ns, "lane 2 from two bits to one bit per word");

    phase_start("no bit errors on lanes 2 and 6");
    fe_control_error_bits[2] = 0;
    fe_control_error_bits[4] = 0;
    fe_control_error_bits[6] = 0;
    start = $realtime;
    watch_grade(2, 4.0 * window_ns + GRADE_SLACK);
    $display("monitor: lane 2 without errors, grade of lane 2%s", grade_history(start));
    expect_rise(2, 3, 4, start, window_ns, "lane 2 without errors");
    expect_grades(WEIGHTS_ALL_4, "monitor after the errors");
    read_lane(6, LANE_ERR_BITS, value);
    if (value - bits_before < WINDOW * 4)
      bench_error($sformatf("monitor: ERR_BITS of lane 6 went from %0d to %0d over many windows at one bit per word", bits_before, value));

    // Fields and seed words are not control words. The far end writes its columns at the least spacing of
    // 512 idle cycles, about 240 control words of lane 0 apart, and lane 0 gets a window of 255 words with
    // LIMIT4 one below it. At one bit per control word every window then sums to 255 and gives grade 3,
    // while a window that took in a fields or seed word would stay at 4.
    phase_start("one bit in every control word of lane 0 with markers at the least spacing");
    begin
      real fields_window_ns;
      fields_window_ns = FIELDS_WINDOW * LINE_PERIOD * 1.05;
      write_register(lane_register(0, LANE_MON_WINDOW), FIELDS_WINDOW);
      write_register(lane_register(0, LANE_MON_LIMITS), {8'd255, 8'd255, 8'd255, 8'(FIELDS_WINDOW - 1)});
      #(2.0 * fields_window_ns);
      expect_grades(WEIGHTS_ALL_4, "monitor of lane 0 without errors");
      fe_control_error_bits[0] = 1;
      start = $realtime;
      watch_grade(0, 3.0 * fields_window_ns + GRADE_SLACK);
      $display("monitor: lane 0 at one bit per word with markers at the least spacing, grade of lane 0%s", grade_history(start));
      expect_fall(0, 3, start, fields_window_ns, "lane 0 at one bit per word with markers at the least spacing");
      fe_control_error_bits[0] = 0;
    end

    for (int lane = 0; lane < LANES; lane += 2) begin
      write_register(lane_register(lane, LANE_MON_WINDOW), 256);
      write_register(lane_register(lane, LANE_MON_LIMITS), 32'h8020_0802);
    end
  endtask

  // Runs with 4,0,0,0,0,0,0,0 in force
  task automatic single_lane_cases();
    counters_t baseline;
    counters_t latest;
    logic [31:0] errors_before;
    logic [31:0] value;
    real start;

    // A single lane carries a quarter of the full rate, so the far end offers sparse flits here and its
    // columns come from the timer, which keeps the switches short.
    fe_budget = 0;
    fe_flit_gap = 100;

    // every scheduled lane goes down
    phase_start("rx reset of lane 0, the only table lane");
    read_counters(baseline);
    open_lane_loss(0);
    rx_rst_n[0] = 1'b0;
    #64;
    rx_rst_n[0] = 1'b1;
    recover("rx reset of the only table lane");
    wait_cycles(300);
    close_loss();
    read_counters(latest);
    if (latest[RESYNCS] == baseline[RESYNCS]) bench_error("tables: losing the only table lane caused no resynchronization");
    expect_counters(baseline, 5'b11010, "rx reset of the only table lane");

    // The countdown-0 fields word of lane 0, the only table lane, fails its CRC. The bad marker in its
    // place is dropped, so the interval behind it is never read with the old table and every flit that
    // arrives is one that was sent. Flits come densely from that column on, so that the interval holds
    // lane 0 words for several flits.
    phase_start("switch to all 4s with the countdown-0 fields word of lane 0 lost");
    read_counters(baseline);
    read_lane(0, LANE_CRC_ERRORS, errors_before);
    fe_corrupt_countdown[0] = 0;
    fe_loss_countdown = 0;
    fe_loss_columns = 2;
    set_request_cap(WEIGHTS_ALL_4);
    start = $realtime;
    while (fe_weights != WEIGHTS_ALL_4 && $realtime - start < 20000.0) @(posedge core_clk);
    fe_flit_gap = 24;
    wait_loss_window("single lane countdown 0");
    #400;
    wait_tables("all 4s after the lost countdown-0 fields word");
    wait_cycles(600);
    read_counters(latest);
    if (latest[RESYNCS] == baseline[RESYNCS]) bench_error("tables: the lost countdown-0 fields word on the only table lane caused no resynchronization");
    if (latest[MARKER_DROPS] == baseline[MARKER_DROPS]) bench_error("tables: the bad marker of the only table lane was not counted in MARKER_DROPS");
    expect_counters(baseline, 5'b11010, "lost countdown-0 fields word on the only table lane");
    read_lane(0, LANE_CRC_ERRORS, value);
    if (value != errors_before + 1) bench_error($sformatf("tables: CRC_ERRORS of lane 0 went from %0d to %0d", errors_before, value));
    check_tables("all 4s after the lost countdown-0 fields word");
    fe_flit_gap = 0;
    fe_budget = -1;
  endtask

  task automatic test_tables();
    logic [23:0] tables [3];
    logic [23:0] tx_tables [3];
    counters_t baseline;
    tables[0] = weights_make(4,4,4,3,3,3,3,3);
    tables[1] = weights_make(4,0,0,0,0,0,0,0);
    tables[2] = weights_make(4,4,4,4,4,4,3,1);

    // transmit tables with lane 1 repeated across the wrap, and with a single lane other than lane 0
    tx_tables[0] = weights_make(0,4,3,3,3,3,3,3);
    tx_tables[1] = weights_make(0,0,0,0,0,0,4,0);
    tx_tables[2] = tables[2];
    bring_up("tables bring-up");
    start_traffic(1, 1);
    for (int k = 0; k < 3; k++) begin
      real rx_rate;
      real tx_rate;
      real rx_goal;
      real tx_goal;
      string phase;
      if (k == 2) overflow_in_one_cycle();
      phase = $sformatf("table %s, transmit table %s", weights_text(tables[k]), weights_text(tx_tables[k]));
      // The tx source pauses for the switch, so that the dut's columns come from its timer and not after
      // 2,048 words on a single lane
      set_request_cap(tables[k]);
      fe_request_weights = tx_tables[k];
      source_mode = 0;
      wait_tables(phase);
      source_mode = 1;
      sink_mode = (k == 2) ? 1 : 0;
      sink_stall_cycles = 12;
      sink_stall_period = 300;
      wait_cycles(600);
      read_counters(baseline);
      measure(3000, rx_rate, tx_rate);
      rx_goal = 0.99 * table_rate(tables[k], LINE_PERIOD, SHORT_INTERVAL);
      tx_goal = 0.99 * table_rate(tx_tables[k], PTX_PERIOD, SHORT_INTERVAL);
      $display("%s: rx %0.4f tx %0.4f words per cycle, floors %0.4f and %0.4f", phase, rx_rate, tx_rate, rx_goal, tx_goal);
      if (rx_rate < rx_goal) bench_error($sformatf("%s: rx carries %0.4f words per cycle, below %0.4f", phase, rx_rate, rx_goal));
      if (tx_rate < tx_goal) bench_error($sformatf("%s: tx carries %0.4f words per cycle, below %0.4f", phase, tx_rate, tx_goal));
      expect_counters(baseline, 5'b0, phase);
      check_tables(phase);
      check_lanes(phase);
      if (k == 1) single_lane_cases();
    end
    late_joins();
    drain("tables");
  endtask

  // Lanes 4 to 7 are held down, so only the FIFOs of lanes 0 to 3 fill while rx_flit_ready is low.
  // They fill in step and overflow in the same cycle, and every overflow must be counted.
  task automatic overflow_in_one_cycle();
    localparam int STALL_CYCLES = 700;
    counters_t baseline;
    counters_t latest;
    phase_start("overflow of lanes 0 to 3 in one cycle");

    // the tx source stays off, so that the dut's request columns come from its timer
    source_mode = 0;
    set_request_cap(weights_make(4,4,4,4,0,0,0,0));
    wait_tables("table 4,4,4,4,0,0,0,0");

    // The far end drains its lane queues and restarts just ahead of a lane 0 edge. It then fills every
    // lane queue at once, and each lane sends its next word at its first edge after that.
    begin
      real start;
      fe_budget = 0;
      start = $realtime;
      while (!(fe_queues_empty() && rx_expected.size() == 0) && $realtime - start < 3000.0) #20;
      @(posedge rx_clk[0]);
      #(LINE_PERIOD / 2.0 - 0.05);
      fe_budget = -1;
    end
    wait_cycles(300);
    read_counters(baseline);
    open_loss(1, 0);
    rx_rst_n[7:4] = 4'h0;
    sink_mode = 3;
    wait_cycles(STALL_CYCLES);
    sink_mode = 0;
    rx_rst_n[7:4] = 4'hF;
    recover("overflow of lanes 0 to 3");
    close_loss();
    read_counters(latest);
    $display("tables: OVERFLOWS went from %0d to %0d and RESYNCS from %0d to %0d over a stall of %0d cycles", baseline[OVERFLOWS],
             latest[OVERFLOWS], baseline[RESYNCS], latest[RESYNCS], STALL_CYCLES);
    if (latest[OVERFLOWS] == baseline[OVERFLOWS]) bench_error($sformatf("tables: no overflow was counted over a stall of %0d cycles", STALL_CYCLES));
    if (latest[RESYNCS] == baseline[RESYNCS]) bench_error("tables: the overflows of scheduled lanes caused no resynchronization");
    expect_counters(baseline, 5'b11110, "overflow of lanes 0 to 3");
  endtask

  task automatic test_countdown();
    counters_t baseline;
    logic [31:0] value;
    logic [31:0] later;
    bring_up("countdown bring-up");
    follow_requests = 0;
    fe_follow = 0;
    start_traffic(1, 1);
    wait_cycles(500);

    // resynchronization by a slip during the countdown
    phase_start("slip during a countdown");
    read_counters(baseline);
    read_lane(1, LANE_CRC_ERRORS, value);
    fe_start_switch(weights_make(4,4,4,3,3,3,3,3));
    want_rx_weights = weights_make(4,4,4,3,3,3,3,3);
    while (!(fe_switch_next == 2)) @(posedge core_clk);
    open_loss(1, 0);
    corrupt_fields(1, 64'h0000_0040_0000_0000);
    while (!(fe_switch_next < 0)) @(posedge core_clk);
    close_loss();
    wait_cycles(1500);
    check_tables("slip in countdown");
    read_lane(1, LANE_CRC_ERRORS, later);
    if (later == value) bench_error("countdown: the bad fields word on lane 1 was not counted");
    expect_counters(baseline, 5'b11110, "slip in countdown");

    // core reset during the countdown
    phase_start("core reset during a countdown");
    fe_start_switch(WEIGHTS_ALL_4);
    want_rx_weights = WEIGHTS_ALL_4;
    while (!(fe_switch_next == 2)) @(posedge core_clk);
    open_loss(1, 1);
    fr_valid_required = 0;
    core_rst_n = 1'b0;
    #64;
    core_rst_n = 1'b1;
    while (!(fe_switch_next < 0)) @(posedge core_clk);
    rx_loss_open = 0;
    wait_link("core reset in countdown");
    close_loss();
    fr_valid_required = 1;
    wait_cycles(1500);
    check_tables("core reset in countdown");

    // countdown out of sequence
    phase_start("countdown out of sequence");
    read_counters(baseline);
    fe_countdown_skip = 1;
    fe_start_switch(weights_make(4,4,4,4,4,4,4,2));
    want_rx_weights = weights_make(4,4,4,4,4,4,4,2);
    while (!(fe_switch_next == 1)) @(posedge core_clk);
    open_loss(1, 0);
    while (!(fe_switch_next < 0)) @(posedge core_clk);
    close_loss();
    wait_cycles(1500);
    check_tables("countdown skip");
    expect_counters(baseline, 5'b11110, "countdown skip");

    // lost fields word at the countdown-0 column of one of several lanes
    phase_start("fields error on lane 2 at the countdown-0 column");
    begin
      counters_t latest;
      read_counters(baseline);
      read_lane(2, LANE_CRC_ERRORS, value);
      fe_corrupt_countdown[2] = 0;
      fe_loss_countdown = 0;
      fe_loss_columns = 2;
      fe_start_switch(weights_make(4,4,4,4,3,3,3,3));
      want_rx_weights = weights_make(4,4,4,4,3,3,3,3);
      wait_loss_window("lane 2 countdown 0");
      wait_cycles(1500);
      check_tables("fields error at countdown 0");
      read_lane(2, LANE_CRC_ERRORS, later);
      if (later != value + 1) bench_error($sformatf("countdown: CRC_ERRORS of lane 2 went from %0d to %0d", value, later));
      read_counters(latest);
      if (latest[RESYNCS] == baseline[RESYNCS]) bench_error("countdown: the lost countdown-0 fields word of lane 2 caused no slip");
      expect_counters(baseline, 5'b11010, "fields error at countdown 0");
    end

    // An announce with countdown 7 that contradicts the receive state is loaded at once, so no flit
    // dealt after it may be lost.
    for (int n = 0; n < 2; n++) begin
      string phase;
      phase = (n == 0) ? "announce with another epoch and table" : "announce with another table";
      phase_start(phase);
      read_counters(baseline);
      fe_force_weights = (n == 0) ? weights_make(4,4,4,4,4,4,2,2) : WEIGHTS_ALL_4;
      fe_force_epoch = (n == 0) ? 4'(fe_epoch + 3) : fe_epoch;
      fe_force_pending = 1;
      want_rx_weights = fe_force_weights;
      while (fe_force_pending) @(posedge core_clk);
      wait_cycles(1000);
      check_tables(phase);
      expect_counters(baseline, 5'b01000, phase);
    end
    drain("countdown");
  endtask

  task automatic test_ptx_reset();
    counters_t baseline;
    counters_t latest;
    real rx_rate;
    real tx_rate;
    real goal;
    bring_up("ptx bring-up");
    start_traffic(1, 1);
    wait_cycles(500);
    read_counters(baseline);
    for (int k = 0; k < 8; k++) begin
      wait_tx_handshake();
      repeat (k) @(posedge ptx_clk);
      pulse_ptx_reset(64.0, $sformatf("ptx reset %0d", k));
      wait_cycles(200);
    end
    read_counters(latest);
    $display("ptx: TX_DROPS went from %0d to %0d over 8 resets", baseline[TX_DROPS], latest[TX_DROPS]);
    expect_counters(baseline, 5'b00001, "ptx resets");
    wait_cycles(300);
    measure(4000, rx_rate, tx_rate);
    goal = 0.995 * table_rate(WEIGHTS_ALL_4, PTX_PERIOD, SHORT_INTERVAL);
    $display("ptx: tx %0.4f words per cycle after the resets, floor %0.4f", tx_rate, goal);
    if (tx_rate < goal) bench_error($sformatf("ptx: tx carries %0.4f words per cycle after the resets, below %0.4f", tx_rate, goal));
    drain("ptx");
  endtask

  task automatic test_core_reset();
    bring_up("core bring-up");
    set_request_cap(weights_make(4,4,4,3,3,3,3,3));
    fe_request_weights = weights_make(4,4,4,4,4,4,3,1);
    wait_tables("core tables");
    start_traffic(1, 1);
    wait_cycles(500);
    pulse_core_reset(64.0, "core reset with a non-default schedule");
    wait_cycles(1500);
    check_tables("after core reset");
    expect_register(REG_AM_INTERVAL, 32'hFFFF_FFFF, SHORT_INTERVAL, "core reset keeps AM_INTERVAL");

    // The dut's transmit table goes back to its reset value, so that the resets below need no switch
    start_traffic(0, 0);
    fe_request_weights = WEIGHTS_ALL_4;
    wait_tables("core tables at the reset value");
    start_traffic(1, 1);
    wait_cycles(300);
    for (int k = 0; k < 6; k++) begin
      wait_tx_handshake();
      repeat (k) @(posedge core_clk);
      pulse_core_reset(64.0, $sformatf("core reset %0d", k));
      wait_cycles(300);
    end

    // the far end restarts
    phase_start("far end restart");
    open_loss(1, 1);
    fr_valid_required = 0;
    fe_silent = 1;
    #100;
    fe_restart();
    fr.restart();
    fe_silent = 0;
    fe_follow = follow_requests;
    #300;
    wait_link("far end restart");
    wait_cycles(500);
    close_loss();
    fr_valid_required = 1;
    wait_cycles(1500);
    check_tables("after the far end restart");

    // The far end resets with column 15 its last column, so only the epoch tells that its first
    // announce, a countdown 3 of epoch 1, does not belong to epoch 1 in force here.
    phase_start("far end reset with a countdown 3 first");
    begin
      counters_t baseline;
      counters_t latest;
      logic [23:0] table_in_force;
      real saved_timer;
      real start;
      table_in_force = fe_weights;
      if (fe_epoch != 1 || table_in_force == WEIGHTS_ALL_4)
        bench_error($sformatf("far end reset: epoch %0d table %s in force, epoch 1 and a table other than all 4s needed", fe_epoch, weights_text(table_in_force)));
      fe_budget = 0;
      start = $realtime;
      while (rx_expected.size() != 0 && $realtime - start < 3000.0) #50;

      // idle columns until column 15 has gone out
      saved_timer = fe_timer_ns;
      fe_timer_ns = 0.0;
      start = $realtime;
      while (!(fe_column == 0 && fe_queues_empty()) && $realtime - start < 20000.0) #5;
      fe_timer_ns = 1.0e6;
      #200;

      read_counters(baseline);
      open_loss(1, 0);
      fe_restart();
      fe_start_switch(table_in_force);
      fe_timer_ns = saved_timer;
      fe_budget = -1;
      start = $realtime;
      while (fe_switching() && $realtime - start < 10000.0) @(posedge core_clk);
      close_loss();
      wait_link("far end reset with a countdown 3 first");
      wait_cycles(1000);
      read_counters(latest);
      if (latest[RESYNCS] == baseline[RESYNCS]) bench_error("far end reset: a countdown 3 of the epoch in force caused no resynchronization");
      expect_counters(baseline, 5'b11010, "far end reset with a countdown 3 first");
      check_tables("after the far end reset with a countdown 3 first");
    end

    // The bit offsets of lanes 1 and 6 move on an idle link, so the words read at the old offsets
    // cannot complete a flit. The far end sends a column at once, and every flit after it must be whole.
    phase_start("relock of lanes 1 and 6");
    begin
      logic [31:0] losses [LANES];
      logic [31:0] value;
      real start;
      fe_budget = 0;
      start = $realtime;
      while (rx_expected.size() != 0 && $realtime - start < 3000.0) #50;
      for (int i = 1; i < LANES; i += 5) read_lane(i, LANE_LOCK_LOSSES, losses[i]);
      open_loss(1, 0);
      fe_offset[1] = (fe_offset[1] + 21) % 64;
      fe_offset[6] = (fe_offset[6] + 40) % 64;
      fe_column_due = 1;
      recover("relock");
      fe_budget = -1;
      wait_cycles(300);
      close_loss();
      wait_cycles(1500);
      for (int i = 1; i < LANES; i += 5) begin
        read_lane(i, LANE_LOCK_LOSSES, value);
        if (value != losses[i] + 1)
          bench_error($sformatf("relock: LOCK_LOSSES of lane %0d went from %0d to %0d at a new bit offset", i, losses[i], value));
        read_lane(i, LANE_STATUS, value);
        if (int'(value[11:6]) != fe_offset[i] || value[2:0] != 3'b111)
          bench_error($sformatf("relock: LANE_STATUS of lane %0d is %h, offset %0d expected", i, value, fe_offset[i]));
      end
    end

    // Core reset clears the lane registers, and a lane held in rx reset has no new offset to report, so
    // LANE_STATUS must not show the offset from before the core reset, in the first read that the core
    // takes after it or later. The rx resets are asserted with the core reset, so that the core side of
    // every lane is in reset before an rx reset alone could send a cleared offset across. An old offset
    // of 0 looks like a cleared one, so such a lane relocks at 32 and is checked in a second round.
    begin
      bit [LANES-1:0] checked;
      checked = '0;
      for (int round = 0; round < 2 && checked != '1; round++) begin
        string phase;
        bit [LANES-1:0] due;
        logic [31:0] value;
        logic [1:0] response;
        int refused;
        real released;
        phase = $sformatf("core reset with every rx side held, round %0d", round);
        phase_start(phase);
        for (int i = 0; i < LANES; i++) begin
          due[i] = fe_offset[i] != 0 && !checked[i];
          read_lane(i, LANE_STATUS, value);
          if (int'(value[11:6]) != fe_offset[i] || value[2:0] != 3'b111)
            bench_error($sformatf("%s: LANE_STATUS of lane %0d is %h before the resets, offset %0d expected", phase, i, value, fe_offset[i]));
        end
        fr_valid_required = 0;
        open_loss(1, 1);
        core_rst_n = 1'b0;
        rx_rst_n = '0;
        for (int i = 0; i < LANES; i++) fe_valid_low[i] = 1'b1;
        #64;

        // Lane 7 is the first stop of the register channel. Its reads run from the release on, and
        // every one is refused until the core runs, so the first answer is the earliest there can be.
        core_rst_n = 1'b1;
        released = $realtime;
        refused = 0;
        do begin
          axi_read(lane_register(7, LANE_STATUS), value, response);
          if (response == SLVERR) refused++;
        end while (response == SLVERR && refused < 20);
        $display("core reset: first LANE_STATUS of lane 7 after %0d refused reads, %0.1f core cycles after the release: %h", refused,
                 ($realtime - released) / period_ns, value);
        if (response != OKAY)
          bench_error($sformatf("%s: LANE_STATUS read of lane 7 ended with %0d after the core reset", phase, response));
        else if (due[7] && int'(value[11:6]) == fe_offset[7])
          bench_error($sformatf("%s: first LANE_STATUS of lane 7 is %h, still offset %0d from before the core reset", phase, value, fe_offset[7]));

        wait_cycles(100);
        for (int i = 0; i < LANES; i++) begin
          if (!due[i]) continue;
          read_lane(i, LANE_STATUS, value);
          if (int'(value[11:6]) == fe_offset[i])
            bench_error($sformatf("%s: LANE_STATUS of lane %0d is %h, still offset %0d from before the core reset", phase, i, value, fe_offset[i]));
        end
        checked |= due;

        for (int i = 0; i < LANES; i++) if (fe_offset[i] == 0) fe_offset[i] = 32;
        rx_rst_n = '1;
        #20;
        for (int i = 0; i < LANES; i++) fe_valid_low[i] = 1'b0;
        recover(phase);
        close_loss();
        fr_valid_required = 1;
      end
    end
    drain("core");
  endtask

  task automatic test_rx_reset();
    logic [31:0] value;
    int earliest;
    int spread;
    earliest = 0;
    spread = 0;
    for (int i = 0; i < LANES; i++) begin
      if (fe_skew_words[i] < fe_skew_words[earliest]) earliest = i;
      if (fe_skew_words[i] > spread) spread = fe_skew_words[i];
    end
    spread = 2 * spread;
    bring_up("rx bring-up");
    follow_requests = 0;
    fe_follow = 0;
    fe_request_weights = WEIGHTS_ALL_4;
    fe_start_switch(weights_make(4,4,4,4,4,4,4,1));
    want_rx_weights = weights_make(4,4,4,4,4,4,4,1);
    wait_tables("rx table");
    start_traffic(1, 1);
    wait_cycles(500);
    for (int n = 0; n < LANES + 1; n++) begin
      counters_t baseline;
      counters_t latest;
      longint lost;
      longint headers;
      int lane;
      string phase;
      // the held lane comes back with the far end following, which leaves all 4s in force for the last reset
      if (n == LANES) table_lane_held_in_reset();
      lane = (n < LANES) ? 7 - n : 3;
      phase = $sformatf("rx reset of lane %0d", lane);
      phase_start(phase);
      if (n == LANES) begin
        follow_requests = 1;
        fe_follow = 1;
        set_request_cap(WEIGHTS_ALL_4);
        want_rx_weights = WEIGHTS_ALL_4;
        wait_tables("rx follow");
      end

      // a counted error that the rx reset clears
      fe_inject_header[lane] = 64'h0000_0000_0000_0400;
      while (!(fe_inject_header[lane] == 0)) @(posedge core_clk);
      wait_cycles(200);
      read_lane(lane, LANE_ERR_BITS, value);
      if (value == 0) bench_error($sformatf("%s: a header bit error was not counted", phase));

      read_counters(baseline);
      lost = rx_lost;
      headers = fe_header_count[earliest];
      while (!(fe_header_count[earliest] > headers)) @(posedge core_clk);
      // rx_valid stays low across the release, so the header pattern on rx_data is never a word
      open_lane_loss(lane);
      rx_rst_n[lane] = 1'b0;
      fe_valid_low[lane] = 1'b1;
      fork
        begin
          #40;
          read_register(REG_GRADES, value);
          if (value[3*lane +: 3] != 0) bench_error($sformatf("%s: grade %0d during the reset", phase, value[3*lane +: 3]));
          read_register(REG_RX_STATE, value);
          if (value[16 + lane] || value[8 + lane]) bench_error($sformatf("%s: RX_STATE %h during the reset", phase, value));
        end
      join_none
      #(64.0 + real'($urandom_range(0, (spread > 64) ? spread - 64 : 0)));
      rx_rst_n[lane] = 1'b1;
      #20;
      fe_valid_low[lane] = 1'b0;
      #280;
      wait_link(phase);
      wait_cycles(300);
      rx_lane_loss_open = '0;
      wait_cycles(600);
      read_counters(latest);
      lost = rx_lost - lost;
      if (latest[RX_DROPS] - baseline[RX_DROPS] > lost + 1 || (lost > 1 && latest[RX_DROPS] == baseline[RX_DROPS]))
        bench_error($sformatf("%s: %0d flits lost and RX_DROPS went up by %0d", phase, lost, latest[RX_DROPS] - baseline[RX_DROPS]));
      else if (latest[RX_DROPS] - baseline[RX_DROPS] != lost)
        bench_note($sformatf("%s: %0d flits lost and RX_DROPS went up by %0d", phase, lost, latest[RX_DROPS] - baseline[RX_DROPS]));
      expect_counters(baseline, 5'b10010, phase);
      read_lane(lane, LANE_ERR_BITS, value);
      if (value != 0) bench_error($sformatf("%s: ERR_BITS reads %0d after the rx reset", phase, value));
      read_lane(lane, LANE_SLIPS, value);
      if (value != 0) bench_error($sformatf("%s: SLIPS reads %0d after the rx reset", phase, value));
      read_lane(lane, LANE_CRC_ERRORS, value);
      if (value != 0) bench_error($sformatf("%s: CRC_ERRORS reads %0d after the rx reset", phase, value));
      read_lane(lane, LANE_LOCK_LOSSES, value);
      if (value != 0) bench_error($sformatf("%s: LOCK_LOSSES reads %0d after the rx reset", phase, value));
    end
    drain("rx");
  endtask

  // With 4,1,1,3,2,4,2,2 (L = 19) and 2,048-word intervals the last flit of an interval starts at word
  // 2,040 in the slot of lane 7, after lanes 1 and 2 have sent their last words. Lane 7 is held in rx
  // reset, so the reader must pass its slots as invalid while other lanes still have data next. The flits
  // that need lane 7 are dropped and counted, the others arrive, and nothing overflows.
  task automatic table_lane_held_in_reset();
    localparam string PHASE = "lane 7 of 4,1,1,3,2,4,2,2 held in rx reset";
    counters_t baseline;
    counters_t latest;
    logic [31:0] state;
    longint lost;
    longint delivered;
    logic [23:0] weights;
    weights = weights_make(4,1,1,3,2,4,2,2);
    phase_start(PHASE);
    follow_requests = 0;
    fe_follow = 0;
    fe_start_switch(weights);
    want_rx_weights = weights;
    wait_tables(PHASE);
    start_traffic(1, 1);
    wait_cycles(1000);
    read_counters(baseline);
    lost = rx_lost;
    delivered = rx_delivered;

    open_lane_loss(7);
    rx_rst_n[7] = 1'b0;
    fe_valid_low[7] = 1'b1;
    #2500;
    read_register(REG_RX_STATE, state);
    if (state[4]) bench_error($sformatf("%s: RX_STATE %h, resynchronizing", PHASE, state));
    expect_counters(baseline, 5'b00010, PHASE);
    $display("rx: %0d flits delivered while lane 7 was held", rx_delivered - delivered);
    if (rx_delivered - delivered < 60) bench_error($sformatf("%s: only %0d flits were delivered", PHASE, rx_delivered - delivered));

    rx_rst_n[7] = 1'b1;
    #20;
    fe_valid_low[7] = 1'b0;
    #280;
    wait_link(PHASE);
    wait_cycles(300);
    rx_lane_loss_open = '0;
    wait_cycles(600);
    read_counters(latest);
    lost = rx_lost - lost;
    $display("rx: %0d flits lost and RX_DROPS up by %0d", lost, latest[RX_DROPS] - baseline[RX_DROPS]);
    if (latest[RX_DROPS] - baseline[RX_DROPS] > lost + 1 || latest[RX_DROPS] - baseline[RX_DROPS] + 1 < lost)
      bench_error($sformatf("%s: %0d flits lost and RX_DROPS went up by %0d", PHASE, lost, latest[RX_DROPS] - baseline[RX_DROPS]));
    expect_counters(baseline, 5'b10010, PHASE);
    follow_requests = 1;
    fe_follow = 1;
    want_rx_weights = WEIGHTS_ALL_4;
    wait_tables("all 4s after lane 7 was held");
  endtask

  // The lanes of this test lie within one word of one another. Lane 0 leaves the table and moves 100
  // words behind the others while it is held in rx reset, which lasts until the words that the move
  // repeats have gone by, and then joins again at weight 0.
  task automatic late_joins();
    localparam string PHASE = "lane 0 at weight 0 and 100 words late";
    real leads [2];
    leads = '{40.0, 160.0};
    phase_start(PHASE);
    sink_mode = 0;
    follow_requests = 0;
    fe_follow = 0;
    fe_start_switch(weights_make(0,4,4,4,4,4,4,4));
    want_rx_weights = weights_make(0,4,4,4,4,4,4,4);
    wait_link(PHASE, 20000.0);
    rx_rst_n[0] = 1'b0;
    fe_skew_words[0] = fe_skew_words[1] + 100;
    #(2.0 * fe_half_period[0] * 110.0);
    rx_rst_n[0] = 1'b1;
    recover(PHASE);
    foreach (leads[k]) late_join_after_switch(leads[k]);
  endtask

  // Lane 0 has weight 0 and is 100 words late. It is held in rx reset from the countdown-1 column of a
  // switch to all 4s, so it is not awaited when the other lanes pop the countdown-0 column, and the
  // reader passes its slots of the new table as invalid. The reset ends the given time before lane 0's
  // own countdown-0 header reaches its pins, so the lane locks on that marker and pops it late. It must
  // not go into use before the next column, because the reader has passed the slots that its words of
  // this interval belong to. Every flit with a lane 0 word in that interval is dropped and counted, and
  // every flit after the next column must arrive.
  task automatic late_join_after_switch(input real lead_ns);
    counters_t baseline;
    counters_t latest;
    logic [31:0] value;
    longint lost;
    longint drops;
    longint headers;
    longint closed;
    real arrival;
    real start;
    string phase;
    phase = $sformatf("lane 0 late at a switch, rx reset released %0.0f ns before its countdown-0 header", lead_ns);
    phase_start(phase);

    // lane 0 at weight 0
    if (fe_weights != weights_make(0,4,4,4,4,4,4,4)) begin
      fe_start_switch(weights_make(0,4,4,4,4,4,4,4));
      want_rx_weights = weights_make(0,4,4,4,4,4,4,4);
      wait_link(phase, 20000.0);
    end
    wait_cycles(300);
    read_counters(baseline);
    lost = rx_lost;

    // rx reset once the far end has written the countdown-1 column
    fe_start_switch(WEIGHTS_ALL_4);
    want_rx_weights = WEIGHTS_ALL_4;
    while (fe_switch_next != 0) @(posedge core_clk);
    headers = fe_headers_sent[0];
    open_lane_loss(0);
    rx_rst_n[0] = 1'b0;

    // release ahead of lane 0's countdown-0 header
    do @(posedge core_clk);
    while (!(fe_headers_sent[0] > headers && !fe_header_fields[0].request && fe_header_fields[0].countdown == 3'd0));
    arrival = fe_header_time[0] + 2.0 * fe_half_period[0] * real'(fe_skew_words[0]);
    if (arrival - lead_ns < $realtime)
      bench_error($sformatf("%s: lane 0 sent its countdown-0 header only %0.0f ns before it reaches the pins", phase, arrival - fe_header_time[0]));
    #(arrival - lead_ns - $realtime);
    rx_rst_n[0] = 1'b1;

    // The next column closes the loss window. Every flit dealt before it has then been delivered or
    // passed over once a later one arrives.
    fe_lane_loss_columns = 1;
    while (fe_lane_loss_columns != 0) @(posedge core_clk);
    closed = fe_seq;
    wait_link(phase);
    start = $realtime;
    while (rx_expected.size() != 0 && rx_expected[0].seq <= closed && $realtime - start < 3000.0) @(posedge core_clk);
    read_counters(latest);
    lost = rx_lost - lost;
    drops = latest[RX_DROPS] - baseline[RX_DROPS];
    $display("late join: %0d flits lost and RX_DROPS up by %0d", lost, drops);
    if (lost == 0) bench_error($sformatf("%s: no flit was lost, so the reader never passed the slots of lane 0", phase));
    if (drops > lost + 1 || drops + 1 < lost) bench_error($sformatf("%s: %0d flits lost and RX_DROPS went up by %0d", phase, lost, drops));
    expect_counters(baseline, 5'b00010, phase);
    read_lane(0, LANE_SLIPS, value);
    if (value != 0) bench_error($sformatf("%s: SLIPS of lane 0 reads %0d after its first lock", phase, value));
    read_lane(0, LANE_LOCK_LOSSES, value);
    if (value != 0) bench_error($sformatf("%s: LOCK_LOSSES of lane 0 reads %0d after its first lock", phase, value));
  endtask

  // A counter read that times out leaves its value in flight until the lane's rx_clk runs again. The
  // clock restarts as the next read is sent, and in a second round 12 core cycles after it, so that the
  // old value comes back both around and after the arrival of the new request.
  task automatic counter_read_after_timeout(input int lane);
    int restart_delays [2];
    logic [31:0] errors;
    logic [31:0] slips;
    logic [31:0] data;
    logic [1:0] response;
    real start;
    real elapsed;
    restart_delays = '{0, 12};
    phase_start($sformatf("counter reads after a timed-out read of lane %0d", lane));

    // counters that differ, from two bit errors in a header
    fe_inject_header[lane] = 64'h0000_0400_0000_0002;
    start = $realtime;
    while (fe_inject_header[lane] != 0 && $realtime - start < 3000.0) @(posedge core_clk);
    if (fe_inject_header[lane] != 0) bench_error($sformatf("axi: no header was sent on lane %0d", lane));
    wait_cycles(100);
    read_lane(lane, LANE_ERR_BITS, errors);
    read_lane(lane, LANE_SLIPS, slips);
    if (errors == slips) bench_error($sformatf("axi: ERR_BITS and SLIPS of lane %0d both read %0d after header bit errors", lane, errors));

    open_loss(1, 0);
    foreach (restart_delays[k]) begin
      // read that times out
      rx_clock_hold[lane] = 1'b1;
      #20;
      @(negedge cfg_clk);
      start = $realtime;
      axi_read_now(lane_register(lane, LANE_ERR_BITS), data, response);
      elapsed = ($realtime - start) / period_ns;
      if (response != SLVERR || elapsed < 64.0 || elapsed > 128.0)
        bench_error($sformatf("axi: lane %0d ERR_BITS read without rx_clk ended with %0d after %0.1f core cycles, SLVERR after 64 and a few expected",
                              lane, response, elapsed));

      // read of another counter
      @(negedge cfg_clk);
      fork
        axi_read_now(lane_register(lane, LANE_SLIPS), data, response);
        begin
          wait_cycles(restart_delays[k]);
          rx_clock_hold[lane] = 1'b0;
        end
      join
      if (response != OKAY || data != slips)
        bench_error($sformatf("axi: lane %0d SLIPS read after a timed-out read, rx_clk back after %0d core cycles, gave %0d (%0d): SLIPS %0d, ERR_BITS %0d",
                              lane, restart_delays[k], data, response, slips, errors));
      wait_cycles(100);
    end
    expect_register(lane_register(lane, LANE_ERR_BITS), 32'hFFFF_FFFF, errors, "ERR_BITS after timed-out reads");
    recover($sformatf("rx_clk of lane %0d restarted", lane));
    close_loss();
  endtask

  // A request to another lane passes a lane on the chain bus but is not its own. A lane whose
  // counter read timed out keeps that handshake, so its next counter read waits for it just as long
  // whether or not another lane was read in between.
  task automatic counter_read_past_other_lane(input int lane, input int other);
    int restart_delay;
    logic [31:0] slips;
    logic [31:0] data;
    logic [1:0] response;
    real start;
    real elapsed [2];
    restart_delay = 20;
    phase_start($sformatf("counter read of lane %0d after a timed-out read and a read of lane %0d", lane, other));
    read_lane(lane, LANE_SLIPS, slips);
    open_loss(1, 0);
    for (int k = 0; k < 2; k++) begin
      // read that times out
      rx_clock_hold[lane] = 1'b1;
      #20;
      @(negedge cfg_clk);
      axi_read_now(lane_register(lane, LANE_ERR_BITS), data, response);
      if (response != SLVERR) bench_error($sformatf("axi: lane %0d ERR_BITS read without rx_clk ended with %0d", lane, response));

      // read of another lane, only on the second pass
      if (k == 1) begin
        axi_read_now(lane_register(other, LANE_STATUS), data, response);
        if (response != OKAY || int'(data[14:12]) != other)
          bench_error($sformatf("axi: lane %0d LANE_STATUS read while lane %0d waits gave %h (%0d)", other, lane, data, response));
      end

      // counter read with rx_clk back after the request has reached the lane
      @(negedge cfg_clk);
      start = $realtime;
      fork
        axi_read_now(lane_register(lane, LANE_SLIPS), data, response);
        begin
          wait_cycles(restart_delay);
          rx_clock_hold[lane] = 1'b0;
        end
      join
      elapsed[k] = ($realtime - start) / period_ns;
      if (response != OKAY || data != slips)
        bench_error($sformatf("axi: lane %0d SLIPS read after a timed-out read gave %0d (%0d), %0d expected", lane, data, response, slips));
      wait_cycles(100);
    end
    $display("axi: lane %0d SLIPS read after a timed-out read took %0.1f core cycles, %0.1f with a read of lane %0d between",
             lane, elapsed[0], elapsed[1], other);
    if (elapsed[1] < elapsed[0] - 4.0)
      bench_error($sformatf("axi: lane %0d SLIPS read took %0.1f core cycles after a read of lane %0d, %0.1f without it: that read ended lane %0d's own handshake",
                            lane, elapsed[1], other, elapsed[0], lane));
    recover($sformatf("rx_clk of lane %0d restarted", lane));
    close_loss();
  endtask

  // Two reads of a lane with its rx_clk stopped time out, the second while the first one's snapshot
  // request is still raised. The clock then restarts in half core cycle steps around the arrival of a
  // third read, so that some step meets the cycle in which the lane raises the snapshot request for the
  // second read. Every answer must carry the counter that the third read addresses.
  task automatic counter_read_race(input int lane);
    localparam int LEAD = 20;          // cfg cycles from the reference edge to the third read
    localparam int FIRST_DELAY = 40;   // half core cycles from the reference edge to the first restart
    localparam int STEPS = 49;
    logic [31:0] first_value;
    logic [31:0] second_value;
    logic [31:0] expected;
    logic [31:0] data;
    logic [1:0] response;
    real start;
    real elapsed;
    real usual;
    real slowest;
    int wrong;
    int previous;
    phase_start($sformatf("counter read race on lane %0d", lane));

    // counters that differ, from header bit errors and one bad fields word
    open_loss(1, 0);
    fe_inject_header[lane] = 64'h0000_0400_0000_0002;
    start = $realtime;
    while (fe_inject_header[lane] != 0 && $realtime - start < 3000.0) @(posedge core_clk);
    if (fe_inject_header[lane] != 0) bench_error($sformatf("counter race: no header was sent on lane %0d", lane));
    corrupt_fields(lane, 64'h0000_0100_0000_0000);
    wait_link("counter race fields error");
    read_lane(lane, LANE_LOCK_LOSSES, first_value);
    read_lane(lane, LANE_ERR_BITS, second_value);
    @(negedge cfg_clk);
    start = $realtime;
    axi_read_now(lane_register(lane, LANE_CRC_ERRORS), expected, response);
    usual = ($realtime - start) / period_ns;
    if (response != OKAY) bench_error($sformatf("counter race: CRC_ERRORS read of lane %0d ended with %0d", lane, response));
    if (first_value == expected || second_value == expected || first_value == second_value)
      bench_error($sformatf("counter race: LOCK_LOSSES %0d, ERR_BITS %0d and CRC_ERRORS %0d of lane %0d do not all differ", first_value,
                            second_value, expected, lane));

    wrong = 0;
    previous = 0;
    slowest = 0.0;
    for (int step = 0; step < STEPS; step++) begin
      real restart;
      restart = (FIRST_DELAY + step) / 2.0 - 2.0 * LEAD;
      rx_clock_hold[lane] = 1'b1;
      #20;

      // two reads that time out
      @(negedge cfg_clk);
      axi_read_now(lane_register(lane, LANE_LOCK_LOSSES), data, response);
      if (response != SLVERR) bench_error($sformatf("counter race: LOCK_LOSSES read of lane %0d without rx_clk ended with %0d", lane, response));
      @(negedge cfg_clk);
      axi_read_now(lane_register(lane, LANE_ERR_BITS), data, response);
      if (response != SLVERR) bench_error($sformatf("counter race: ERR_BITS read of lane %0d without rx_clk ended with %0d", lane, response));

      // third read, with the clock back half a core cycle later each step
      @(negedge cfg_clk);
      fork
        begin
          #((FIRST_DELAY + step) * period_ns / 2.0);
          rx_clock_hold[lane] = 1'b0;
        end
        begin
          repeat (LEAD) @(negedge cfg_clk);
          start = $realtime;
          axi_read_now(lane_register(lane, LANE_CRC_ERRORS), data, response);
          elapsed = ($realtime - start) / period_ns;
        end
      join
      if (elapsed > slowest) slowest = elapsed;
      if (response != OKAY || data != expected) begin
        wrong++;
        if (response == OKAY && data == second_value) previous++;
        bench_error($sformatf("counter race: CRC_ERRORS read of lane %0d with rx_clk back %0.1f core cycles from its start gave %0d (%0d) after %0.1f cycles, %0d expected%s",
                              lane, restart, data, response, elapsed, expected,
                              (response == OKAY && data == second_value) ? ", the value of the ERR_BITS read before it" : ""));
      end
      wait_cycles(60);
    end
    $display("counter race: %0d of %0d CRC_ERRORS reads of lane %0d wrong, %0d of them with the ERR_BITS value %0d of the read before in place of %0d",
             wrong, STEPS, lane, previous, second_value, expected);

    // The last restarts come after the third read has reached the lane, which must then wait for the
    // abandoned handshake. A sweep that never got there proves nothing.
    $display("counter race: answers after %0.1f core cycles at most, %0.1f with the clock running", slowest, usual);
    if (slowest < usual + 6.0)
      bench_error($sformatf("counter race: no read waited for an abandoned handshake (%0.1f core cycles at most, %0.1f usual)", slowest, usual));
    expect_register(lane_register(lane, LANE_CRC_ERRORS), 32'hFFFF_FFFF, expected, "counter race: CRC_ERRORS after the sweep");
    recover($sformatf("rx_clk of lane %0d restarted", lane));
    close_loss();
  endtask

  task automatic test_axi();
    logic [31:0] data;
    logic [1:0] response;
    bring_up("axi bring-up");
    fr_am_interval = 32768;
    fr_timer_cycles = 4096;
    start_traffic(1, 1);

    // register file basics
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h5747_0100, "ID");
    expect_register(REG_MARKER_WAIT, 32'hFFFF_FFFF, MARKER_WAIT_DEFAULT, "MARKER_WAIT reset value");
    axi_write(REG_AM_INTERVAL, 32'hFFFF_FFFF, 4'b0001, 0, response);
    if (response != OKAY) bench_error("axi: byte write of AM_INTERVAL failed");
    expect_register(REG_AM_INTERVAL, 32'hFFFF_FFFF, (SHORT_INTERVAL & 32'hFFFF_FF00) | 32'h0000_00F8, "AM_INTERVAL byte write");
    write_register(REG_AM_INTERVAL, SHORT_INTERVAL + 7);
    expect_register(REG_AM_INTERVAL, 32'hFFFF_FFFF, SHORT_INTERVAL, "AM_INTERVAL low bits");
    axi_write(REG_MARKER_WAIT, 200, 4'hF, 1, response);
    expect_register(REG_MARKER_WAIT, 32'hFFFF_FFFF, 200, "write with address first");
    axi_write(REG_MARKER_WAIT, 300, 4'hF, 2, response);
    expect_register(REG_MARKER_WAIT, 32'hFFFF_FFFF, 300, "write with data first");
    axi_write(REG_TX_TABLE, 32'h0, 4'hF, 0, response);
    if (response != OKAY) bench_error("axi: write to a read-only register was not OKAY");
    expect_register(REG_TX_TABLE, 32'h00FF_FFFF, WEIGHTS_ALL_4, "read-only TX_TABLE");
    axi_write(12'h3F0, 32'h1234_5678, 4'hF, 0, response);
    if (response != OKAY) bench_error("axi: write to an unmapped address was not OKAY");
    expect_register(12'h03C, 32'hFFFF_FFFF, 0, "unmapped 03C");
    expect_register(12'h3F0, 32'hFFFF_FFFF, 0, "unmapped 3F0");

    // a write and a read in the same cycle
    fork
      axi_write(REG_MARKER_WAIT, MARKER_WAIT_DEFAULT, 4'hF, 0, response);
      begin
        logic [1:0] read_response;
        axi_read(REG_MARKER_WAIT, data, read_response);
        if (data != MARKER_WAIT_DEFAULT) bench_error($sformatf("axi: read issued with a write returned %0d, the write comes first", data));
      end
    join

    // lane registers
    write_register(lane_register(3, LANE_MON_WINDOW), 32'h0000_0123);
    expect_register(lane_register(3, LANE_MON_WINDOW), 32'h0000_FFFF, 32'h0000_0123, "lane write");
    axi_write(lane_register(3, LANE_MON_WINDOW), 32'h0000_0456, 4'b0011, 0, response);
    if (response != SLVERR) bench_error($sformatf("axi: lane write with wstrb 0011 ended with %0d", response));
    expect_register(lane_register(3, LANE_MON_WINDOW), 32'h0000_FFFF, 32'h0000_0123, "partial lane write");
    write_register(lane_register(3, LANE_MON_WINDOW), 256);
    write_register(lane_register(5, LANE_MON_LIMITS), 32'h8020_0802);
    write_register(lane_register(5, LANE_MON_WINDOW), 32'h0000_0321);
    expect_register(lane_register(5, LANE_MON_WINDOW), 32'h0000_FFFF, 32'h0000_0321, "lane 5 write");
    write_register(lane_register(5, LANE_MON_WINDOW), 256);

    // every lane's limits take a write and keep it
    for (int i = 0; i < LANES; i++) begin
      write_register(lane_register(i, LANE_MON_LIMITS), {8'd128, 8'd32, 8'd8, 8'(i + 1)});
      expect_register(lane_register(i, LANE_MON_LIMITS), 32'hFFFF_FFFF, {8'd128, 8'd32, 8'd8, 8'(i + 1)}, "MON_LIMITS write");
    end
    for (int i = 0; i < LANES; i++) write_register(lane_register(i, LANE_MON_LIMITS), 32'h8020_0802);
    for (int i = 0; i < LANES; i++) expect_register(lane_register(i, LANE_MON_LIMITS), 32'hFFFF_FFFF, 32'h8020_0802, "MON_LIMITS");
    check_lanes("axi");

    // lane read with core reset asserted in mid-access
    phase_start("lane reads cut by core reset");
    for (int k = 0; k < 6; k++) begin
      int lane;
      lane = 7 - k;
      fork
        begin
          axi_read(lane_register(lane, LANE_STATUS), data, response);
          if (!(response == SLVERR || (response == OKAY && int'(data[14:12]) == lane)))
            bench_error($sformatf("axi: lane %0d read cut by core reset %0d ended with %0d, data %h", lane, k, response, data));
        end
        begin
          @(negedge cfg_clk);
          while (!(s_axi_arvalid && s_axi_arready)) @(negedge cfg_clk);
          repeat (k) @(posedge cfg_clk);
          pulse_core_reset(64.0, $sformatf("axi core reset %0d", k));
        end
      join
      expect_register(lane_register(lane, LANE_STATUS), 32'h0000_7000, lane << 12, "lane read after core reset");
    end

    // lane access while core reset is held
    phase_start("lane access during core reset");
    fr_valid_required = 0;
    open_loss(1, 1);
    core_rst_n = 1'b0;
    #20;
    axi_read(lane_register(2, LANE_STATUS), data, response);
    if (response != SLVERR) bench_error($sformatf("axi: lane read during core reset ended with %0d", response));
    axi_write(lane_register(2, LANE_MON_WINDOW), 256, 4'hF, 0, response);
    if (response != SLVERR) bench_error($sformatf("axi: lane write during core reset ended with %0d", response));
    #250;
    for (int lane = 0; lane < LANES; lane += 5) begin
      axi_read(lane_register(lane, LANE_CRC_ERRORS), data, response);
      if (response != SLVERR) bench_error($sformatf("axi: lane %0d read late in a long core reset ended with %0d", lane, response));
    end
    #100;
    core_rst_n = 1'b1;
    recover("axi core reset held");
    close_loss();
    fr_valid_required = 1;

    // lane access with no answer
    phase_start("lane counter read with rx_clk of lane 4 stopped");
    begin
      logic [31:0] held;
      real start;
      real elapsed;
      open_loss(1, 0);
      read_lane(4, LANE_ERR_BITS, held);
      rx_clock_hold[4] = 1'b1;
      #20;
      @(negedge cfg_clk);
      start = $realtime;
      axi_read_now(lane_register(4, LANE_ERR_BITS), data, response);
      elapsed = ($realtime - start) / period_ns;
      $display("axi: lane 4 counter read without rx_clk ended with %0d after %0.1f core cycles", response, elapsed);
      if (response == SLVERR) begin
        if (elapsed < 64.0 || elapsed > 128.0)
          bench_error($sformatf("axi: lane read without an answer ended with SLVERR after %0.1f core cycles, not 64 and a few", elapsed));
      end else if (response == OKAY) begin
        // The counter held its value for the whole access, so an answer in time is legal.
        if (data != held || elapsed > 80.0)
          bench_error($sformatf("axi: lane 4 ERR_BITS read without rx_clk gave %0d after %0.1f core cycles, %0d held", data, elapsed, held));
        bench_note("lane 4 answered a counter read while its rx_clk was stopped");
      end else begin
        bench_error($sformatf("axi: lane read without an answer ended with %0d", response));
      end
      #200;
      rx_clock_hold[4] = 1'b0;

      // a late answer to the abandoned request must be dropped by its tag
      for (int k = 0; k < 4; k++) expect_register(lane_register(4 - k, LANE_STATUS), 32'h0000_7000, (4 - k) << 12, "lane read after a timeout");
      recover("rx_clk of lane 4 restarted");
      close_loss();
      read_lane(4, LANE_ERR_BITS, data);
    end

    counter_read_after_timeout(6);
    counter_read_past_other_lane(0, 3);

    // cfg reset during a lane access, then a read in the first cycle after it
    phase_start("cfg resets during lane reads");
    for (int k = 0; k < 6; k++) begin
      int lane;
      lane = k;
      fork
        axi_read(lane_register(lane, LANE_STATUS), data, response);
        begin
          @(negedge cfg_clk);
          while (!(s_axi_arvalid && s_axi_arready)) @(negedge cfg_clk);
          repeat (k) @(posedge cfg_clk);
          #0.3;
          cfg_rst_n = 1'b0;
        end
      join
      fr_am_interval = 32768;
      fr_timer_cycles = 4096;
      #64;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      axi_read_now(REG_ID, data, response);
      if (response != OKAY || data != 32'h5747_0100) bench_error($sformatf("axi: read in the first cycle after cfg reset %0d gave %h (%0d)", k, data, response));
      expect_register(lane_register(5 - lane % 6, LANE_STATUS), 32'h0000_7000, (5 - lane % 6) << 12, "lane read after cfg reset");
      expect_register(REG_AM_INTERVAL, 32'hFFFF_FFFF, 32768, "AM_INTERVAL after cfg reset");

      // The far receiver keeps the reset spacing until after the loop, so the registers need no wait here
      write_register(REG_AM_INTERVAL, SHORT_INTERVAL);
      write_register(REG_MARKER_TIMER, SHORT_TIMER);
      write_register(REG_REQ_CAP, {8'h0, want_rx_weights});
    end
    program_registers(SHORT_INTERVAL, SHORT_TIMER);
    counter_read_race(3);
    drain("axi");
    scan_capture();
  endtask

  // With scan_mode 1 and scan_en 0 every flop takes its functional input on scan_clk. The chain buses
  // still carry the register channel, so a read of lane 0 passes the core flops of every lane. No
  // reset reaches the logic while scan_mode is 1, so the run ends with every reset asserted.
  task automatic scan_capture();
    logic [31:0] data;
    logic [1:0] response;
    int lanes [3];
    lanes = '{0, 4, 7};
    phase_start("lane reads with scan_mode 1 and scan_en 0");
    fr_valid_required = 0;
    fr_line_ignored = 1;
    open_loss(1, 1);
    sink_mode = 3;

    // the mux changes over while scan_clk is low, so no clock gets an extra rising edge
    @(negedge scan_clk);
    scan_mode = 1'b1;
    scan_read(REG_ID, data, response);
    if (response != OKAY || data != 32'h5747_0100) bench_error($sformatf("scan: ID read gave %h (%0d)", data, response));
    foreach (lanes[k]) begin
      scan_read(lane_register(lanes[k], LANE_STATUS), data, response);
      if (response != OKAY || int'(data[14:12]) != lanes[k])
        bench_error($sformatf("scan: LANE_STATUS read of lane %0d gave %h (%0d)", lanes[k], data, response));
    end
    @(negedge scan_clk);
    scan_mode = 1'b0;
    assert_resets(1, 1, 1, 8'hFF);
    #100;
  endtask

  task automatic test_resets();
    bring_up("resets bring-up");
    start_traffic(1, 1);
    wait_cycles(500);

    // each reset alone
    pulse_core_reset(64.0, "core reset alone");
    expect_register(REG_AM_INTERVAL, 32'hFFFF_FFFF, SHORT_INTERVAL, "core reset keeps AM_INTERVAL");
    wait_cycles(500);
    pulse_core_reset(700.0, "long core reset");
    expect_register(REG_MARKER_TIMER, 32'hFFFF_FFFF, SHORT_TIMER, "long core reset keeps MARKER_TIMER");
    wait_cycles(500);

    begin
      logic [31:0] data;
      logic [1:0] response;
      phase_start("long cfg reset alone");
      #0.2;
      fr_am_interval = 32768;
      fr_timer_cycles = 4096;
      cfg_rst_n = 1'b0;
      #240;
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      axi_read_now(REG_AM_INTERVAL, data, response);
      if (response != OKAY || data != 32768) bench_error($sformatf("resets: AM_INTERVAL read in the first cycle after cfg reset gave %h (%0d)", data, response));
      expect_register(REG_REQ_CAP, 32'hFFFF_FFFF, WEIGHTS_ALL_4, "REQ_CAP after cfg reset");
      program_registers(SHORT_INTERVAL, SHORT_TIMER);
      wait_cycles(1000);
    end

    pulse_ptx_reset(64.0, "ptx reset alone");
    wait_cycles(500);
    pulse_ptx_reset(300.0, "long ptx reset");
    wait_cycles(500);

    for (int i = 0; i < LANES; i++) begin
      phase_start($sformatf("rx reset %0d alone", i));
      fe_follow = 0;
      open_lane_loss(i);
      rx_rst_n[i] = 1'b0;
      #(64.0 + 40.0 * i);
      rx_rst_n[i] = 1'b1;
      recover($sformatf("rx reset %0d alone", i));
      wait_cycles(300);
      close_loss();
    end

    // all resets together, released at once and then in random order
    for (int n = 0; n < 2; n++) begin
      phase_start($sformatf("all resets %0d", n));
      fr_valid_required = 0;
      fr_am_interval = 32768;
      fr_timer_cycles = 4096;
      open_loss(1, 1);
      assert_resets(1, 1, 1, 8'hFF);
      #64;
      if (n == 0) begin
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        ptx_rst_n = 1'b1;
        rx_rst_n = '1;
      end else begin
        release_all_random();
      end
      #20;
      program_registers(SHORT_INTERVAL, SHORT_TIMER);
      recover($sformatf("all resets %0d", n));
      close_loss();
      fr_valid_required = 1;
      wait_cycles(500);
    end
    check_tables("resets");
    drain("resets");
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    core_period = period_ns;
    configure_lanes();
    for (int i = 0; i < LANES; i++) fe_half_period[i] = LINE_PERIOD * (1.0 + rx_ppm[i] * 1.0e-6) / 2.0;
    clocks_on = 1;
    $display("test %s seed %0d core period %0.6f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "reweight": test_reweight();
      "skew": test_skew();
      "ppm": test_ppm();
      "resets": test_resets();
      "ptx_reset": test_ptx_reset();
      "core_reset": test_core_reset();
      "rx_reset": test_rx_reset();
      "axi": test_axi();
      "errors": test_errors();
      "tables": test_tables();
      "countdown": test_countdown();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  task automatic finish_test();
    $display("rx flits: %0d delivered, %0d lost; tx flits: %0d delivered, %0d lost; %0d notes",
             rx_delivered, rx_lost, tx_delivered, tx_lost, note_count);
    if (rx_delivered == 0 || tx_delivered == 0) bench_error("no traffic was checked");
    $display("FIGURE cycles %0d", core_cycles);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  endtask

  initial begin : watchdog
    #1000;
    while ($realtime < watchdog_ns) #1000;
    bench_error("watchdog: the run did not finish in time");
    $display("BENCH FAIL with %0d errors", error_count);
    $finish;
  end

endmodule
