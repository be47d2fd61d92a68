// Directory entry SEC-DED encoder

module sf_secded_encode
  import sf_pkg::*;
(
  input  logic [ENTRY_W-1:0] entry,
  output logic [CODE_W-1:0]  code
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

  // The overall parity reduces to the data bits of even column weight, which keeps it
  // off the end of the check trees.
  function automatic logic [ENTRY_W-1:0] parity_row();
    for (int index = 0; index < ENTRY_W; index++) begin
      parity_row[index] = ~(^column(index));
    end
  endfunction

  localparam logic [ENTRY_W-1:0] PARITY_ROW = parity_row();

  logic [CHECK_W-1:0] check;

  for (genvar check_index = 0; check_index < CHECK_W; check_index++) begin : g_check
    localparam logic [ENTRY_W-1:0] ROW = row(check_index);

    assign check[check_index] = ^(entry & ROW);
  end

  assign code = {^(entry & PARITY_ROW), check, entry};

endmodule
