`timescale 1ns / 1fs

module wbl_status_sync_tb_reset #(
  parameter int  RESETS = 2000,
  parameter int  SCALE = 1,         // cycles per step of the gaps and reset lengths
  parameter int  MINIMUM = 1,       // cycles of the shortest reset that the integration notes allow
  parameter real PERIOD = 1.0,
  parameter int  STREAM = 0
) (
  input  logic clk,
  output logic reset_n,
  output logic done
);

  integer seed;
  logic   minimum_resets;

  function automatic integer draw(input integer low, input integer high);
    draw = low + {$random(seed)} % (high - low + 1);
  endfunction

  // Each change lands at a random point of the cycle, so the module first sees it at the next edge.
  // The power-on reset lasts at least eight cycles: a request that leaves reset still X stays X in
  // simulation, where a flop would settle to 0 or 1 and start the handshake. With +minimum_resets
  // each later reset is held for its minimum plus 0 to 40 cycles; without it, for 1 to 90 cycles
  // (times SCALE), most of them shorter than the minimum.
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 1009 + STREAM;
    minimum_resets = $test$plusargs("minimum_resets");
    done = 1'b0;
    reset_n = 1'b0;

    // POWER-ON
    repeat (draw(8, 24)) @(posedge clk);
    #(PERIOD * draw(1, 99) / 100.0) reset_n = 1'b1;

    // RANDOM RESETS
    for (int i = 0; i < RESETS; i++) begin
      repeat (SCALE * draw(10, 120)) @(posedge clk);
      #(PERIOD * draw(1, 99) / 100.0) reset_n = 1'b0;
      if (minimum_resets) repeat (MINIMUM + draw(0, 40)) @(posedge clk);
      else
        case (draw(0, 9))
          0, 1, 2, 3, 4: repeat (SCALE * draw(1, 4)) @(posedge clk);
          5, 6, 7:       repeat (SCALE * draw(5, 30)) @(posedge clk);
          default:       repeat (SCALE * draw(30, 90)) @(posedge clk);
        endcase
      #(PERIOD * draw(1, 99) / 100.0) reset_n = 1'b1;
    end
    done = 1'b1;
  end

endmodule

module wbl_status_sync_tb_crossing #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter real              SOURCE_PERIOD = 1.0,
  parameter real              TARGET_PERIOD = 1.0,
  parameter int               STREAM = 0
) (
  input logic source_clk,
  input logic source_reset_n,
  input logic target_clk,
  input logic target_reset_n
);

  // One handshake round: three target edges to take a request, three source edges to see its
  // acknowledge. A source reset alone must show at the target within three rounds, which leaves
  // one for a request in flight, one for the reset word and one for a target that has just left
  // its own reset and is not yet primed.
  localparam real ROUND = 3.0 * (SOURCE_PERIOD + TARGET_PERIOD) + 0.1;
  localparam real SETTLE = 3.0 * ROUND;
  localparam int  HISTORY = 64;

  logic [WIDTH-1:0] source_value;
  logic [WIDTH-1:0] target_value;

  wbl_lane_status_sync #(
    .WIDTH       (WIDTH),
    .RESET_VALUE (RESET_VALUE)
  ) dut (
    .source_clk     (source_clk),
    .source_reset_n (source_reset_n),
    .source_value   (source_value),
    .target_clk     (target_clk),
    .target_reset_n (target_reset_n),
    .target_value   (target_value)
  );

  integer  seed;
  logic    check_takes;
  integer  errors = 0;
  integer  held_errors = 0;
  integer  unheld_errors = 0;
  integer  unknown_errors = 0;
  integer  reset_word_errors = 0;
  integer  take_errors = 0;
  integer  source_resets = 0;
  integer  resets_in_flight = 0;
  integer  held_changes = 0;
  integer  takes = 0;
  integer  reset_checks = 0;
  realtime shortest_hold = 1.0e9;       // held word age at a take
  realtime longest_reset_wait = 0.0;    // source reset to RESET_VALUE at the target

  string name;

  initial name = $sformatf("%m");

  task automatic report(input string message);
    errors++;
    if (errors <= 10) $display("ERROR %s: %s", name, message);
  endtask

  // SOURCE WORDS
  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 1013 + STREAM;
    check_takes = $test$plusargs("check_takes");
    source_value = WIDTH'({$random(seed), $random(seed)});
    forever begin
      repeat (1 + {$random(seed)} % 8) @(negedge source_clk);
      source_value = WIDTH'({$random(seed), $random(seed)});
    end
  end

  // HELD WORD
  // The request and seen acknowledge are read in the active region of the source edge, before the
  // module's own updates, so in_flight is their state just before the edge.
  logic in_flight = 1'b0;
  logic source_in_reset = 1'b0;

  always @(posedge source_clk) begin
    in_flight = (dut.request ^ dut.acknowledge_seen) === 1'b1;
    if (!source_reset_n && !source_in_reset) begin
      source_resets++;
      if (in_flight) resets_in_flight++;
    end
    source_in_reset = !source_reset_n;
  end

  logic [WIDTH-1:0] held_word [HISTORY];
  realtime          held_since [HISTORY];
  integer           held_count = 0;

  always @(dut.held_value) begin
    if (in_flight) begin
      held_errors++;
      report($sformatf("held word changed at %0.3f ns with a request in flight (source reset %0b, %h to %h)",
                       $realtime, !source_reset_n, held_word[(held_count + HISTORY - 1) % HISTORY],
                       dut.held_value));
    end
    held_word[held_count % HISTORY] = dut.held_value;
    held_since[held_count % HISTORY] = $realtime;
    held_count++;
    held_changes++;
  end

  // TARGET WORD
  // Resets change between edges, so a change of target_value with the target's reset released is
  // a take. It must return the word held just before the edge. With +check_takes that word must
  // also have been held for at least one target period.
  logic target_reset_seen = 1'b0;

  initial begin
    do @(posedge target_clk); while (target_reset_n !== 1'b0);
    target_reset_seen = 1'b1;
  end

  always @(target_value) begin
    if (target_reset_seen && $isunknown(target_value)) begin
      unknown_errors++;
      report($sformatf("target word %h unknown at %0.3f ns, after the target's reset", target_value, $realtime));
    end else if (target_reset_n === 1'b1) begin
      integer  index;
      logic    found;
      realtime age;

      takes++;
      found = 1'b0;
      for (int back = 1; back <= HISTORY && back <= held_count && !found; back++) begin
        index = (held_count - back) % HISTORY;
        if (held_since[index] < $realtime) found = 1'b1;
      end

      if (!found || held_word[index] !== target_value) begin
        unheld_errors++;
        report($sformatf("target took %h at %0.3f ns, which the source was not holding", target_value,
                         $realtime));
      end else begin
        age = $realtime - held_since[index];
        if (age < shortest_hold) shortest_hold = age;
        if (check_takes && age < TARGET_PERIOD) begin
          take_errors++;
          report($sformatf("target took %h at %0.3f ns, %0.3f ns after the source changed it", target_value,
                           $realtime, age));
        end
      end
    end
  end

  // RESET WORD
  realtime source_down_at = 0.0;
  realtime target_up_at = 0.0;
  logic    reset_word_pending = 1'b0;
  logic    reset_word_missed = 1'b0;

  always @(negedge source_reset_n) begin
    source_down_at = $realtime;
    reset_word_pending = 1'b1;
    reset_word_missed = 1'b0;
  end

  always @(posedge target_reset_n) target_up_at = $realtime;

  always @(posedge target_clk) begin
    if (!source_reset_n && target_reset_n) begin
      realtime now;

      now = $realtime;
      if (reset_word_pending && target_up_at < source_down_at && target_value === RESET_VALUE) begin
        reset_word_pending = 1'b0;
        if (now - source_down_at > longest_reset_wait) longest_reset_wait = now - source_down_at;
      end
      if (now - source_down_at >= SETTLE && now - target_up_at >= SETTLE) begin
        reset_checks++;
        if (target_value !== RESET_VALUE && !reset_word_missed) begin
          reset_word_missed = 1'b1;
          reset_word_errors++;
          report($sformatf("target shows %h, not the reset word %h, at %0.3f ns, %0.1f ns into a source reset",
                           target_value, RESET_VALUE, now, now - source_down_at));
        end
      end
    end
  end

  // SUMMARY
  task automatic summarize();
    $display("%s: WIDTH %0d, RESET_VALUE %h: %0d source resets, %0d with a request in flight; %0d held words, %0d takes, shortest hold %0.3f ns; %0d reset word checks, reset word at the target within %0.1f ns (%0.2f rounds); %0d errors",
             name, WIDTH, RESET_VALUE, source_resets, resets_in_flight, held_changes, takes, shortest_hold, reset_checks,
             longest_reset_wait, longest_reset_wait / ROUND, errors);
  endtask

endmodule

module wbl_status_sync_tb_clock #(
  parameter real PERIOD = 1.0,
  parameter int  START_PS = 1000,
  parameter int  STREAM = 0
) (
  output logic clk
);

  integer  seed;
  realtime half;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed = seed * 1019 + STREAM;
    clk = 1'b0;
    #(({$random(seed)} % START_PS) * 1.0e-3);
    forever begin
      half = PERIOD / 2.0 + ($random(seed) % 10001) * 1.0e-6;
      repeat (16) #(half) clk = !clk;
    end
  end

endmodule

module wbl_status_sync_tb;

  localparam real CORE_PERIOD = 0.941176;
  localparam real RX_PERIOD = 2.0 * 1.00013;   // 500 MHz less 130 ppm
  localparam real PTX_PERIOD = 2.0;
  localparam int  RESETS = 2000;
  localparam int  MINIMUM_IN_FLIGHT = 200;
  localparam int  MINIMUM_RESET_CHECKS = 200;
  localparam logic [47:0] MONITOR_RESET = {16'd256, 32'h8020_0802};

  logic core_clk;
  logic rx_clk;
  logic ptx_clk;
  logic core_reset_n;
  logic rx_reset_n;
  logic ptx_reset_n;
  logic core_done;
  logic rx_done;
  logic ptx_done;

  integer run_seed;

  initial begin
    run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
  end

  // CLOCKS
  // The half period moves by up to 10 ps every eight cycles, which sweeps the phases of core_clk
  // and ptx_clk, whose periods are in the ratio 8 to 17. Drawing it at every edge would double
  // the run time.
  wbl_status_sync_tb_clock #(.PERIOD(CORE_PERIOD), .START_PS(1000), .STREAM(1)) u_core_clock (.clk(core_clk));
  wbl_status_sync_tb_clock #(.PERIOD(RX_PERIOD), .START_PS(2000), .STREAM(2)) u_rx_clock (.clk(rx_clk));
  wbl_status_sync_tb_clock #(.PERIOD(PTX_PERIOD), .START_PS(2000), .STREAM(3)) u_ptx_clock (.clk(ptx_clk));

  // RESETS
  // core_clk's gaps and lengths count double, so that the three domains run their resets over
  // about the same time. The minimum reset is 64 ns, counted in cycles of each clock (integration
  // notes, resets): 68 core cycles, 32 rx or ptx cycles.
  wbl_status_sync_tb_reset #(.RESETS(RESETS), .SCALE(2), .MINIMUM(68), .PERIOD(CORE_PERIOD), .STREAM(1)) u_core_reset (
    .clk (core_clk), .reset_n (core_reset_n), .done (core_done)
  );

  wbl_status_sync_tb_reset #(.RESETS(RESETS), .MINIMUM(32), .PERIOD(RX_PERIOD), .STREAM(2)) u_rx_reset (
    .clk (rx_clk), .reset_n (rx_reset_n), .done (rx_done)
  );

  wbl_status_sync_tb_reset #(.RESETS(RESETS), .MINIMUM(32), .PERIOD(PTX_PERIOD), .STREAM(3)) u_ptx_reset (
    .clk (ptx_clk), .reset_n (ptx_reset_n), .done (ptx_done)
  );

  // CROSSINGS OF THE LANE
  wbl_status_sync_tb_crossing #(
    .WIDTH (9), .SOURCE_PERIOD (RX_PERIOD), .TARGET_PERIOD (CORE_PERIOD), .STREAM (4)
  ) u_receive_status_sync (
    .source_clk (rx_clk), .source_reset_n (rx_reset_n), .target_clk (core_clk), .target_reset_n (core_reset_n)
  );

  wbl_status_sync_tb_crossing #(
    .WIDTH (3), .SOURCE_PERIOD (PTX_PERIOD), .TARGET_PERIOD (CORE_PERIOD), .STREAM (5)
  ) u_transmit_status_sync (
    .source_clk (ptx_clk), .source_reset_n (ptx_reset_n), .target_clk (core_clk), .target_reset_n (core_reset_n)
  );

  wbl_status_sync_tb_crossing #(
    .WIDTH (48), .RESET_VALUE (MONITOR_RESET), .SOURCE_PERIOD (CORE_PERIOD), .TARGET_PERIOD (RX_PERIOD),
    .STREAM (6)
  ) u_monitor_config_sync (
    .source_clk (core_clk), .source_reset_n (core_reset_n), .target_clk (rx_clk), .target_reset_n (rx_reset_n)
  );

  // VERDICT
  // Each crossing must also have met enough resets with a request in flight and enough long source
  // resets, so that a quiet run cannot pass.
  initial begin
    integer held_errors;
    integer unheld_errors;
    integer unknown_errors;
    integer reset_word_errors;
    integer take_errors;
    integer errors;
    logic   thin;

    wait (core_done && rx_done && ptx_done);
    #100;

    u_receive_status_sync.summarize();
    u_transmit_status_sync.summarize();
    u_monitor_config_sync.summarize();

    held_errors = u_receive_status_sync.held_errors + u_transmit_status_sync.held_errors
                + u_monitor_config_sync.held_errors;
    unheld_errors = u_receive_status_sync.unheld_errors + u_transmit_status_sync.unheld_errors
                  + u_monitor_config_sync.unheld_errors;
    unknown_errors = u_receive_status_sync.unknown_errors + u_transmit_status_sync.unknown_errors
                   + u_monitor_config_sync.unknown_errors;
    reset_word_errors = u_receive_status_sync.reset_word_errors + u_transmit_status_sync.reset_word_errors
                      + u_monitor_config_sync.reset_word_errors;
    take_errors = u_receive_status_sync.take_errors + u_transmit_status_sync.take_errors
                + u_monitor_config_sync.take_errors;
    errors = held_errors + unheld_errors + unknown_errors + reset_word_errors + take_errors;
    thin = u_receive_status_sync.resets_in_flight < MINIMUM_IN_FLIGHT
        || u_transmit_status_sync.resets_in_flight < MINIMUM_IN_FLIGHT
        || u_monitor_config_sync.resets_in_flight < MINIMUM_IN_FLIGHT
        || u_receive_status_sync.reset_checks < MINIMUM_RESET_CHECKS
        || u_transmit_status_sync.reset_checks < MINIMUM_RESET_CHECKS
        || u_monitor_config_sync.reset_checks < MINIMUM_RESET_CHECKS;

    if (errors != 0) begin
      $display("UNIT FAIL %0d held word changes with a request in flight, %0d words taken that were not held, %0d unknown target words, %0d source resets without the reset word at the target, %0d early takes",
               held_errors, unheld_errors, unknown_errors, reset_word_errors, take_errors);
      $fatal(1, "status handshake unit bench failed");
    end
    if (thin) begin
      $display("UNIT FAIL too few resets with a request in flight or long source resets");
      $fatal(1, "status handshake unit bench failed");
    end
    $display("UNIT PASS wbl_lane_status_sync, seed %0d, %0d resets in each clock domain, %0s, takes %0s", run_seed,
             RESETS, u_core_reset.minimum_resets ? "each held for at least its minimum" : "most shorter than the minimum",
             u_receive_status_sync.check_takes ? "timed" : "not timed");
    $finish;
  end

endmodule
