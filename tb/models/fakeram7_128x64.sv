// Behavioural model of the kit's 128x64 single-port SRAM macro.
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  reg [63:0] mem [0:127];

  // Power-up contents are random, so that reads of unwritten words are never mistaken for clean data
  initial begin
    for (int address = 0; address < 128; address++)
      mem[address] = {$urandom, $urandom};
    rd_out = {$urandom, $urandom};
  end

  // WRITE AND READ
  // The output holds its value in every cycle without a read.
  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      rd_out <= 'x;
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
