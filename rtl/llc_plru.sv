// ============================================================================
// llc_plru.sv
// Tree pseudo-LRU of one set, victim choice and update
// ============================================================================

// The 15 bits form a binary tree in heap order: node 0 is the root and node
// n has children 2n+1 (lower ways) and 2n+2 (upper ways). The node at level
// L (0 to 3) on the path of way w is 2^L - 1 + (w >> (4 - L)), and w lies
// below its upper child when bit 3 - L of w is set. A node bit of 0 points
// to the lower child, 1 to the upper child.
//
// Update: every node on the path of the way used is set to point away from
// it, so the bit becomes the inverse of that way's bit at the node's level.
// The way used comes one-hot, which keeps the update a few gates deep.
//
// Victim: start at the root and follow the bits. Where the subtree pointed
// to holds no allowed way, take the other child. Allowed ways are those of
// the way mask that no miss and fill queue entry holds. With no allowed way
// the victim is not valid.

module llc_plru (
  input  logic [14:0] state,
  input  logic [15:0] allowed,
  output logic [3:0]  victim,
  output logic        victim_valid,
  input  logic [15:0] touch_select,
  output logic [14:0] touched_state
);

  // Allowed ways below each node, one row per level
  logic [15:0] below [5];

  always_comb begin
    for (int level = 0; level < 5; level++) begin
      below[level] = '0;
    end
    below[4] = allowed;
    for (int level = 3; level >= 0; level--) begin
      for (int j = 0; j < (1 << level); j++) begin
        below[level][j] = below[level + 1][2 * j] | below[level + 1][2 * j + 1];
      end
    end
  end

  // Victim walk
  always_comb begin
    logic [3:0] prefix;
    logic       upper;
    logic [3:0] node;
    prefix = '0;
    for (int level = 0; level < 4; level++) begin
      node = 4'((1 << level) - 1) + prefix;
      if (state[node]) begin
        upper = below[level + 1][2 * prefix + 1];
      end else begin
        upper = !below[level + 1][2 * prefix];
      end
      prefix = {prefix[2:0], upper};
    end
    victim = prefix;
  end

  assign victim_valid = |allowed;

  // Update on use
  always_comb begin
    logic [3:0] node;
    int         span;
    logic in_node;
    logic in_lower;
    for (int level = 0; level < 4; level++) begin
      span = 16 >> level;
      for (int j = 0; j < (1 << level); j++) begin
        node = 4'((1 << level) - 1 + j);
        in_node = 1'b0;
        in_lower = 1'b0;
        for (int i = 0; i < span; i++) begin
          in_node = in_node | touch_select[j * span + i];
          if (i < span / 2) begin
            in_lower = in_lower | touch_select[j * span + i];
          end
        end
        touched_state[node] = in_node ? in_lower : state[node];
      end
    end
  end

endmodule
