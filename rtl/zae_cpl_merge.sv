// Completion merge: retire records, assignments and finals onto one port
//
// Retire records go first, then assignments, then the final that the tag table holds.
// A final waits while any retire record is still in the scoreboard, so every record
// leaves ahead of the finals that depend on it.
module zae_cpl_merge
  import zae_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic [15:0][7:0] slot_zone,
  input  logic             record_valid,
  input  logic [3:0]       record_slot,
  input  logic [14:0]      record_unit,
  input  logic [4:0]       record_die,
  output logic             record_take,
  input  logic             record_pending,

  input  logic             asg_valid,
  input  logic [1:0]       asg_kind,
  input  logic [5:0]       asg_tag,
  input  logic [2:0]       asg_status,
  input  logic [27:0]      asg_lba,
  output logic             asg_take,

  input  logic             final_ready,
  input  logic [5:0]       final_tag,
  input  logic             final_failed,
  input  logic [27:0]      final_lba,
  output logic             final_take,
  output logic             announce_valid,
  output logic [5:0]       announce_tag,

  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [1:0]       cpl_kind,
  output logic [5:0]       cpl_tag,
  output logic [2:0]       cpl_status,
  output logic [27:0]      cpl_lba,
  output logic [4:0]       cpl_die,

  output logic             ev_final
);

  logic final_valid;
  logic load;

  assign final_valid = final_ready && !record_pending;

  // output register
  assign load = !cpl_valid || cpl_ready;
  assign record_take = load && record_valid;
  assign asg_take = load && !record_valid && asg_valid;
  assign final_take = load && !record_valid && !asg_valid && final_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else if (load) begin
      cpl_valid <= record_valid || asg_valid || final_valid;
    end
    if (record_take) begin
      cpl_kind <= CPL_RETIRED;
      cpl_tag <= '0;
      cpl_status <= STS_OK;
      cpl_lba <= {slot_zone[record_slot], record_unit, 5'd0};
      cpl_die <= record_die;
    end else if (asg_take) begin
      cpl_kind <= asg_kind;
      cpl_tag <= asg_tag;
      cpl_status <= asg_status;
      cpl_lba <= asg_lba;
      cpl_die <= '0;
    end else if (final_take) begin
      cpl_kind <= CPL_FINAL;
      cpl_tag <= final_tag;
      cpl_status <= final_failed ? STS_WRITE_FAIL : STS_OK;
      cpl_lba <= final_lba;
      cpl_die <= '0;
    end
  end

  assign announce_valid = cpl_valid && cpl_ready && (cpl_kind == CPL_ASSIGNED) && (cpl_status == STS_OK);
  assign announce_tag = cpl_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_final <= 1'b0;
    end else begin
      ev_final <= cpl_valid && cpl_ready && (cpl_kind == CPL_FINAL);
    end
  end

endmodule
