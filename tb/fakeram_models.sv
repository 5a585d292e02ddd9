// Fakeram macro models

`include "tb/fakeram_faults.svh"

// Array of the three masters
// A write replaces the word, where the kit's model ORs it into the old one.
// Faults armed in fakeram_faults for this macro's place are applied here,
// and its stuck bits read as their stuck values until released.
module fakeram_array #(
  parameter int BITS = 128
) (
  output reg [BITS-1:0] rd_out,
  input wire [7:0] addr_in,
  input wire we_in,
  input wire [BITS-1:0] wd_in,
  input wire clk,
  input wire ce_in
);

  reg [BITS-1:0] mem [0:255];
  int place = -1;

  // Find this macro's place
  initial begin
    place = fakeram_faults::place_of($sformatf("%m"));
    if (place >= 0)
      fakeram_faults::models_found[place]++;
  end

  always @(posedge clk) begin : access
    int address;
    int position;
    logic [BITS-1:0] word;
    logic [127:0] stuck_mask;
    logic [127:0] stuck_value;

    // Invert a stored bit
    if (place >= 0 && fakeram_faults::take_stored(place, address, position))
      mem[address[7:0]][position] <= ~mem[address[7:0]][position];

    // Write, then read the old word
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 256; j++)
          mem[j] <= 'x;
        $display("warning: ce_in=1, we_in is %b, addr_in = %x in %m", we_in, addr_in);
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        if (place >= 0) begin
          fakeram_faults::writes[place]++;
          fakeram_faults::last_write_address[place] = int'(addr_in);
        end
      end
      word = mem[addr_in];

      // Invert a bit of this read alone
      if (place >= 0 && we_in === 1'b0) begin
        position = fakeram_faults::take_read(place, int'(addr_in));
        if (position >= 0)
          word[position] = ~word[position];
      end

      // Hold the stuck bits of this word
      if (place >= 0 && we_in === 1'b0 && fakeram_faults::stuck.size() > 0) begin
        fakeram_faults::stuck_bits(place, int'(addr_in), stuck_mask, stuck_value);
        word = (word & ~stuck_mask[BITS-1:0]) | (stuck_value[BITS-1:0] & stuck_mask[BITS-1:0]);
      end
      rd_out <= word;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

module fakeram_256x128 (
  output wire [127:0] rd_out,
  input wire [7:0] addr_in,
  input wire we_in,
  input wire [127:0] wd_in,
  input wire clk,
  input wire ce_in
);

  fakeram_array #(
    .BITS(128)
  ) u_array (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule

module fakeram_256x64 (
  output wire [63:0] rd_out,
  input wire [7:0] addr_in,
  input wire we_in,
  input wire [63:0] wd_in,
  input wire clk,
  input wire ce_in
);

  fakeram_array #(
    .BITS(64)
  ) u_array (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule

module fakeram7_256x32 (
  output wire [31:0] rd_out,
  input wire [7:0] addr_in,
  input wire we_in,
  input wire [31:0] wd_in,
  input wire clk,
  input wire ce_in
);

  fakeram_array #(
    .BITS(32)
  ) u_array (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

endmodule
