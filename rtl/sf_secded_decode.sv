// Directory entry SEC-DED decoder

module sf_secded_decode
  import sf_pkg::*;
(
  input  logic [CODE_W-1:0]  code,
  output logic [ENTRY_W-1:0] entry,
  output logic               corrected,
  output logic               uncorrected
);

  localparam int CHECK_W = CODE_W - ENTRY_W - 1;

  // Position of each data bit
  function automatic logic [CHECK_W-1:0] column(input int data_index);
    int position;
    position = 2;
    for (int index = 0; index <= data_index; index++) begin
      position++;
      if ((position & (position - 1)) == 0) begin
        position++;
      end
    end
    return CHECK_W'(position);
  endfunction

  // Data bits of a check
  function automatic logic [ENTRY_W-1:0] row(input logic [$clog2(CHECK_W)-1:0] check_index);
    logic [CHECK_W-1:0] position;
    for (int index = 0; index < ENTRY_W; index++) begin
      position = column(index);
      row[index] = position[check_index];
    end
  endfunction

  logic [CHECK_W-1:0] syndrome;
  logic               odd_parity;

  // Recompute the syndrome
  for (genvar check_index = 0; check_index < CHECK_W; check_index++) begin : g_check
    localparam logic [ENTRY_W-1:0] ROW = row(check_index);

    assign syndrome[check_index] = ^(code[ENTRY_W-1:0] & ROW) ^ code[ENTRY_W + check_index];
  end

  assign odd_parity = ^code;

  // Correct the named bit
  for (genvar index = 0; index < ENTRY_W; index++) begin : g_data
    localparam logic [CHECK_W-1:0] COLUMN = column(index);

    assign entry[index] = code[index] ^ (odd_parity & (syndrome == COLUMN));
  end

  // Classify the error
  assign corrected = odd_parity;
  assign uncorrected = ~odd_parity & (syndrome != '0);

endmodule
