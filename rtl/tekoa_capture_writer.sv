// Capture writer, predecode slots into body store banks
//
// Predecode slot i of a captured bundle holds body index index0 + i, which belongs in bank
// (index0 + i) mod 16. Since the fetch block is 64-byte aligned, one rotation by the low
// four bits of index0 moves every slot to its bank, and the row follows from the upper
// bits of index0 and whether the rotation carried past bank 15.

module tekoa_capture_writer
  import tekoa_pkg::*;
(
  input  logic [5:0]              cap_index0,
  input  logic [SLOTS-1:0]        cap_mask,
  input  logic [SLOTS*SLOT_W-1:0] cap_data,

  output logic [BANKS-1:0]        bank_write,
  output logic [BANKS*2-1:0]      bank_row,
  output logic [BANKS*SLOT_W-1:0] bank_data
);

  logic [3:0] rotation;

  assign rotation = cap_index0[3:0];

  // Rotation by 1, 2, 4 and 8 banks
  localparam int W = SLOT_W;

  logic [BANKS*W-1:0] data_1;
  logic [BANKS*W-1:0] data_2;
  logic [BANKS*W-1:0] data_4;
  logic [BANKS*W-1:0] data_8;
  logic [BANKS-1:0]   mask_1;
  logic [BANKS-1:0]   mask_2;
  logic [BANKS-1:0]   mask_4;
  logic [BANKS-1:0]   mask_8;

  assign data_1 = rotation[0] ? {cap_data[(BANKS-1)*W-1:0], cap_data[BANKS*W-1 -: W]} : cap_data;
  assign data_2 = rotation[1] ? {data_1[(BANKS-2)*W-1:0], data_1[BANKS*W-1 -: 2*W]} : data_1;
  assign data_4 = rotation[2] ? {data_2[(BANKS-4)*W-1:0], data_2[BANKS*W-1 -: 4*W]} : data_2;
  assign data_8 = rotation[3] ? {data_4[(BANKS-8)*W-1:0], data_4[BANKS*W-1 -: 8*W]} : data_4;

  assign mask_1 = rotation[0] ? {cap_mask[BANKS-2:0], cap_mask[BANKS-1]} : cap_mask;
  assign mask_2 = rotation[1] ? {mask_1[BANKS-3:0], mask_1[BANKS-1 -: 2]} : mask_1;
  assign mask_4 = rotation[2] ? {mask_2[BANKS-5:0], mask_2[BANKS-1 -: 4]} : mask_2;
  assign mask_8 = rotation[3] ? {mask_4[BANKS-9:0], mask_4[BANKS-1 -: 8]} : mask_4;

  assign bank_data = data_8;
  assign bank_write = mask_8;

  // Rows
  // Banks below the rotation take the slots that carried past bank 15, one row further on.
  logic [BANKS-1:0] carried;

  assign carried = ~({BANKS{1'b1}} << rotation);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_row[b*2 +: 2] = cap_index0[5:4] + 2'(carried[b]);
  end

endmodule
