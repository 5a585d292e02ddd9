// Clock gate cells for netlist simulation

// The Liberty views give the gate as a state table, which Yosys does not model.
module ICGx1_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx1_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx1_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx2_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx3_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx4_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_R (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_L (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule

module ICGx5_ASAP7_75t_SL (input wire CLK, input wire ENA, input wire SE, output wire GCLK);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
