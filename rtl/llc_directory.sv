// ============================================================================
// llc_directory.sv
// Presence vector and owner update of one way
// ============================================================================

module llc_directory (
  input  logic [15:0] current,
  input  logic [8:0]  requester,
  input  logic        add_requester,
  input  logic        set_owner,
  input  logic        set_owner_group,
  input  logic        clear,
  output logic [15:0] next,
  output logic        empty,
  output logic        requester_owns
);

  logic [15:0] requester_group;
  logic [15:0] owner_group;

  // Core c is in presence group c / 8
  always_comb begin
    requester_group = '0;
    requester_group[requester[6:3]] = 1'b1;
    owner_group = '0;
    owner_group[current[6:3]] = 1'b1;
  end

  always_comb begin
    next = current;
    if (clear) begin
      next = '0;
    end else if (set_owner) begin
      next = {9'd0, requester[6:0]};
    end else if (set_owner_group) begin
      next = owner_group;
    end else if (add_requester) begin
      next = current | requester_group;
    end
  end

  assign empty = (current == 16'd0);
  assign requester_owns = (requester[8:7] == 2'd0) && (current[6:0] == requester[6:0]);

endmodule
