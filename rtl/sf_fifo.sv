// Flop FIFO

module sf_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b1,
  parameter bit HEAD_REGISTER = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [PTR_W-1:0] LAST = PTR_W'(DEPTH - 1);

  logic [PTR_W-1:0]            read_ptr;
  logic [PTR_W-1:0]            write_ptr;
  logic [COUNT_W-1:0]          count;
  logic [DEPTH-1:0][WIDTH-1:0] storage;

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    logic [PTR_W-1:0] next;
    next = ptr + 1'b1;
    if (ptr == LAST) begin
      next = '0;
    end
    return next;
  endfunction

  assign empty = (count == '0);

  // Pointers and count
  // A pop while empty is only issued together with a push, and drops the word being pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= advance(write_ptr);
      end
      if (pop) begin
        read_ptr <= advance(read_ptr);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Head word
  // A registered head keeps the storage read off the paths that start at the
  // head. Pop arrives late, so it only chooses between the held word and the
  // next one.
  if (HEAD_REGISTER) begin : g_head_register
    logic [WIDTH-1:0] following;
    logic [WIDTH-1:0] head_word;

    assign following = (push && (write_ptr == advance(read_ptr))) ? push_data : storage[advance(read_ptr)];

    always_ff @(posedge clk) begin
      if (pop) begin
        head_word <= following;
      end else if (empty) begin
        head_word <= push_data;
      end
    end

    assign head = head_word;
  end else begin : g_head_read
    assign head = storage[read_ptr];
  end

  // Storage, on gated clocks where the word is wide enough to pay for a gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             write;
    logic [WIDTH-1:0] word;

    assign write = push && (write_ptr == PTR_W'(i));
    assign storage[i] = word;

    if (GATED) begin : g_gated
      logic gated_clk;

      sf_clock_gate u_gate (
        .clk      (clk),
        .enable   (write),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= push_data;
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (write) begin
          word <= push_data;
        end
      end
    end
  end

endmodule
