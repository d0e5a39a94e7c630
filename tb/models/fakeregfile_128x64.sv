// Behavioural model of the kit's 128x64 register file macro with one write and one read port.
module fakeregfile_128x64 (
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  initial begin
    for (int address = 0; address < 128; address++)
      mem[address] = {$urandom, $urandom};
    rdata_out = {$urandom, $urandom};
  end

  // WRITE
  always @(posedge wclk) begin
    if ($isunknown(wen_in) || (wen_in && $isunknown(waddr_in))) begin
      for (int address = 0; address < 128; address++)
        mem[address] <= 'x;
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // A read of the word written at the same edge returns random data, as the macro gives no bypass.
  always @(posedge rclk) begin
    if ($isunknown(ren_in) || (ren_in && $isunknown(raddr_in))) begin
      rdata_out <= 'x;
    end else if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {$urandom, $urandom};
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
