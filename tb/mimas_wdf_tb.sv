// Mimas-WDF top-level testbench

`timescale 1ns/1ps

`include "tb/fakeram_faults.svh"

module mimas_wdf_tb;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // West
  logic rsp_valid = 1'b0;
  wire rsp_ready;
  logic [255:0] rsp_data = '0;
  logic [31:0] rsp_parity = '0;
  logic [6:0] rsp_qp = '0;
  logic rsp_last = 1'b0;
  logic rsp_qp_parity = 1'b0;

  // South
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [159:0] cmd_data = '0;
  logic [19:0] cmd_parity = '0;
  wire desc_valid;
  logic desc_ready = 1'b0;
  wire [127:0] desc_data;
  wire [15:0] desc_parity;

  // East
  wire drain_valid;
  logic drain_ready = 1'b0;
  wire [255:0] drain_data;
  wire [31:0] drain_parity;
  wire [7:0] drain_tag;
  wire drain_last;
  wire drain_tag_parity;
  wire cpl_valid;
  logic cpl_ready = 1'b0;
  wire [31:0] cpl_data;
  wire [3:0] cpl_parity;

  // North
  logic ring_in_valid = 1'b0;
  wire ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic [1:0] ring_in_parity = '0;
  wire ring_out_valid;
  logic ring_out_ready = 1'b0;
  wire [15:0] ring_out_data;
  wire [1:0] ring_out_parity;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  mimas_wdf dut (
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_parity(rsp_parity),
    .rsp_qp(rsp_qp),
    .rsp_last(rsp_last),
    .rsp_qp_parity(rsp_qp_parity),
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_parity(cmd_parity),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_parity(desc_parity),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_parity(drain_parity),
    .drain_tag(drain_tag),
    .drain_last(drain_last),
    .drain_tag_parity(drain_tag_parity),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_parity(cpl_parity),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_in_parity(ring_in_parity),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .ring_out_parity(ring_out_parity),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  `include "bench_base.svh"
  `include "south_agents.svh"
  `include "west_responder.svh"
  `include "east_agents.svh"
  `include "ring_agent.svh"
  `include "tap_agent.svh"
  `include "bench_tests.svh"
  `include "model_tests.svh"
  `include "parity_tests.svh"

  // Clock generators with unrelated phases
  // A test may stop clk in its low phase to read a state that lasts only a
  // few cycles through the slower TAP.
  real clk_period_ns = 0.8888;
  bit clk_stop = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.8888;
    #0.213;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
      if (!clk && clk_stop)
        wait (!clk_stop);
    end
  end

  initial begin
    #1.371;
    forever begin
      #2.0;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #3.097;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0) begin
        $display("ERROR: watchdog expired after %0.1f us in test %s", watchdog_us, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    note($sformatf("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns));

    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "pacing": test_pacing();
      "fairness": test_fairness();
      "pool": test_pool();
      "errors": test_errors();
      "fatal": test_fatal();
      "resets": test_resets();
      "mbist": test_mbist();
      "models": test_models();
      "pending": test_pending();
      "parity": test_parity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
