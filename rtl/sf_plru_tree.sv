// Pseudo-LRU victim walk and touch

module sf_plru_tree
  import sf_pkg::*;
(
  input  logic [PLRU_W-1:0] bits,
  input  logic [WAYS-1:0]   candidates,
  input  logic [WAYS-1:0]   touch_way,
  output logic [WAYS-1:0]   victim,
  output logic [PLRU_W-1:0] touched
);

  // Ways under a node side. Nodes are numbered in pre-order, root first.
  function automatic logic [WAYS-1:0] side_ways(input int node, input bit right);
    int low;
    int count;
    int index;
    int left_count;
    side_ways = '0;
    for (int way = 0; way < WAYS; way++) begin
      low = 0;
      count = WAYS;
      index = 0;
      for (int level = 0; level < WAY_W; level++) begin
        if (count > 1) begin
          left_count = (count + 1) / 2;
          if (way < low + left_count) begin
            if (index == node && !right) begin
              side_ways[way] = 1'b1;
            end
            index = index + 1;
            count = left_count;
          end else begin
            if (index == node && right) begin
              side_ways[way] = 1'b1;
            end
            index = index + left_count;
            low = low + left_count;
            count = count - left_count;
          end
        end
      end
    end
  endfunction

  logic [PLRU_W-1:0] go_right;

  for (genvar node = 0; node < PLRU_W; node++) begin : g_node
    localparam logic [WAYS-1:0] LEFT = side_ways(node, 1'b0);
    localparam logic [WAYS-1:0] RIGHT = side_ways(node, 1'b1);

    // Walk toward a candidate
    assign go_right[node] = |(candidates & LEFT) ? bits[node] & |(candidates & RIGHT) : 1'b1;

    // Point away when touched
    assign touched[node] = |(touch_way & (LEFT | RIGHT)) ? |(touch_way & LEFT) : bits[node];
  end

  // Decode the victim leaf
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [PLRU_W-1:0] agree;

    for (genvar node = 0; node < PLRU_W; node++) begin : g_node
      localparam logic [WAYS-1:0] LEFT = side_ways(node, 1'b0);
      localparam logic [WAYS-1:0] RIGHT = side_ways(node, 1'b1);

      if (LEFT[way]) begin : g_left
        assign agree[node] = ~go_right[node];
      end else if (RIGHT[way]) begin : g_right
        assign agree[node] = go_right[node];
      end else begin : g_off
        assign agree[node] = 1'b1;
      end
    end

    assign victim[way] = &agree;
  end

endmodule
