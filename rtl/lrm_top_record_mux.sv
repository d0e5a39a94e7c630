// West pair record multiplexer between bank 0 and bank 2.
module lrm_top_record_mux
  import lrm_pkg::*;
(
  input  logic                    select,        // 1 selects bank 2
  input  logic [REC_DATA_W-1:0]   bank0_data,
  input  logic [REC_STATUS_W-1:0] bank0_status,
  input  logic [REC_DATA_W-1:0]   bank2_data,
  input  logic [REC_STATUS_W-1:0] bank2_status,
  output logic [REC_DATA_W-1:0]   west_data,
  output logic [REC_STATUS_W-1:0] west_status
);

  assign west_data = select ? bank2_data : bank0_data;
  assign west_status = select ? bank2_status : bank0_status;

endmodule
