// Engine at the inner corner: assign, zone table, scoreboard, tags, packer, completions
module zae_engine
  import zae_pkg::*;
#(
  parameter int SB_DEPTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             run,

  input  logic             cmd_valid,
  output logic             cmd_ready,
  input  logic [1:0]       cmd_op,
  input  logic [5:0]       cmd_tag,
  input  logic [7:0]       cmd_zone,
  input  logic [7:0]       cmd_nsect_m1,

  input  logic             dat_valid,
  output logic             dat_ready,
  input  logic [5:0]       dat_tag,
  input  logic [7:0]       dat_sector,
  input  logic [127:0]     dat_data,

  output logic             cpl_valid,
  input  logic             cpl_ready,
  output logic [1:0]       cpl_kind,
  output logic [5:0]       cpl_tag,
  output logic [2:0]       cpl_status,
  output logic [27:0]      cpl_lba,
  output logic [4:0]       cpl_die,

  input  logic             zcmd_valid,
  output logic             zcmd_ready,
  input  logic [2:0]       zcmd_op,
  input  logic [7:0]       zcmd_zone,
  input  logic [19:0]      zcmd_arg,
  output logic             zrsp_valid,
  output logic             zrsp_error,
  output logic [63:0]      zrsp_data,

  input  logic             idle_pad_enable,
  input  logic [23:0]      idle_limit,
  input  logic [6:0]       entry_limit,

  output logic             ev_append,
  output logic             ev_final,
  output logic             ev_proto_err,
  output logic             ev_unit_fail,
  output logic             ev_pad,

  output logic             wr_valid,
  output logic [2:0]       wr_lane,
  output logic             wr_hi,
  output logic [7:0]       wr_addr,
  output logic [127:0]     wr_data,

  output logic             uc_valid,
  output logic [2:0]       uc_lane,
  output logic [1:0]       uc_op,
  output logic [6:0]       uc_entry,
  output logic [1:0]       uc_die,
  output logic [1:0]       uc_buf,
  output logic [4:0]       uc_col,
  output logic             uc_pad,
  output logic [7:0]       uc_zone,
  output logic [14:0]      uc_unit,

  input  logic [7:0]       st_valid,
  input  logic [7:0][2:0]  st_code,
  input  logic [7:0][6:0]  st_entry,
  input  logic [7:0][1:0]  st_die,
  input  logic [7:0]       lr_active,

  input  logic [7:0]       sl_valid,
  input  logic [7:0][1:0]  sl_die,
  input  logic [7:0][1:0]  sl_buf
);

  // zone table
  logic        init_done;
  logic        table_req_valid;
  logic        table_req_write;
  logic [7:0]  table_req_zone;
  logic [63:0] table_req_data;
  logic        table_rsp_valid;
  logic [63:0] table_rsp_data;

  // slots and scoreboard
  logic [15:0][7:0]  slot_zone;
  logic [15:0][19:0] slot_wp;
  logic [15:0][6:0]  slot_units;
  logic [15:0]       slot_rollback;
  logic              entry_free_valid;
  logic              die_free_valid;
  logic [4:0]        die_free;
  logic              alloc_valid;
  logic [3:0]        alloc_slot;
  logic [6:0]        alloc_unit;
  logic              wp_write;
  logic [3:0]        wp_write_slot;
  logic [14:0]       wp_write_unit;
  logic              rollback_request;
  logic [3:0]        rollback_request_slot;
  logic [7:0]        lane_reset;
  logic [31:0]       die_live;
  logic [31:0][3:0]  die_slot;
  logic [31:0][6:0]  die_unit;
  logic [31:0][6:0]  die_entry;
  logic              record_valid;
  logic [3:0]        record_slot;
  logic [14:0]       record_unit;
  logic [4:0]        record_die;
  logic              record_take;
  logic              record_pending;
  logic              abort_valid;
  logic [6:0]        abort_entry;
  logic [4:0]        abort_die;
  logic              abort_take;

  // tags
  logic [63:0] tag_busy;
  logic        tag_commit;
  logic [5:0]  tag_commit_tag;
  logic [3:0]  tag_commit_slot;
  logic [7:0]  tag_commit_zone;
  logic [19:0] tag_commit_start;
  logic [8:0]  tag_commit_sectors;
  logic        tag_commit_announced;
  logic        lookup;
  logic [5:0]  lookup_tag;
  logic        read_busy;
  logic        read_announced;
  logic        read_failed;
  logic [3:0]  read_slot;
  logic [19:0] read_start;
  logic [8:0]  read_sectors;
  logic [8:0]  read_missing;
  logic [5:0]  check_tag;
  logic        check_failed;
  logic        count_valid;
  logic [5:0]  count_tag;
  logic [8:0]  count_missing;
  logic        fail_valid;
  logic [5:0]  fail_tag;
  logic        sector_open;
  logic [5:0]  sector_tag;
  logic        announce_valid;
  logic [5:0]  announce_tag;
  logic        final_ready;
  logic        final_take;
  logic [5:0]  final_tag;
  logic        final_failed;
  logic [27:0] final_lba;
  logic [15:0][14:0] slot_wp_unit;
  logic [15:0] slot_sweeping;
  logic        sweep_request;
  logic        sweep_busy;

  // pads and assignment completions
  logic        pad_start;
  logic [3:0]  pad_slot;
  logic [14:0] pad_unit;
  logic [4:0]  pad_col;
  logic        pad_busy;
  logic        activity_valid;
  logic [3:0]  activity_slot;
  logic        asg_valid;
  logic [1:0]  asg_kind;
  logic [5:0]  asg_tag;
  logic [2:0]  asg_status;
  logic [27:0] asg_lba;
  logic        asg_take;

  zae_zone_table u_zone_table (
    .clk       (clk),
    .rst       (rst),
    .init_done (init_done),
    .req_valid (table_req_valid),
    .req_write (table_req_write),
    .req_zone  (table_req_zone),
    .req_data  (table_req_data),
    .rsp_valid (table_rsp_valid),
    .rsp_data  (table_rsp_data)
  );

  zae_assign u_assign (
    .clk                  (clk),
    .rst                  (rst),
    .run                  (run),
    .init_done            (init_done),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_op               (cmd_op),
    .cmd_tag              (cmd_tag),
    .cmd_zone             (cmd_zone),
    .cmd_nsect_m1         (cmd_nsect_m1),
    .zcmd_valid           (zcmd_valid),
    .zcmd_ready           (zcmd_ready),
    .zcmd_op              (zcmd_op),
    .zcmd_zone            (zcmd_zone),
    .zcmd_arg             (zcmd_arg),
    .zrsp_valid           (zrsp_valid),
    .zrsp_error           (zrsp_error),
    .zrsp_data            (zrsp_data),
    .idle_pad_enable      (idle_pad_enable),
    .idle_limit           (idle_limit),
    .table_req_valid      (table_req_valid),
    .table_req_write      (table_req_write),
    .table_req_zone       (table_req_zone),
    .table_req_data       (table_req_data),
    .table_rsp_valid      (table_rsp_valid),
    .table_rsp_data       (table_rsp_data),
    .slot_zone            (slot_zone),
    .slot_wp              (slot_wp),
    .slot_units           (slot_units),
    .slot_rollback        (slot_rollback),
    .record_pending       (record_pending),
    .entry_free_valid     (entry_free_valid),
    .die_free_valid       (die_free_valid),
    .alloc_valid          (alloc_valid),
    .alloc_slot           (alloc_slot),
    .alloc_unit           (alloc_unit),
    .wp_write             (wp_write),
    .wp_write_slot        (wp_write_slot),
    .wp_write_unit        (wp_write_unit),
    .tag_busy             (tag_busy),
    .tag_commit           (tag_commit),
    .tag_commit_tag       (tag_commit_tag),
    .tag_commit_slot      (tag_commit_slot),
    .tag_commit_zone      (tag_commit_zone),
    .tag_commit_start     (tag_commit_start),
    .tag_commit_sectors   (tag_commit_sectors),
    .tag_commit_announced (tag_commit_announced),
    .tag_count_valid      (count_valid),
    .slot_sweeping        (slot_sweeping),
    .sweep_request        (sweep_request),
    .sweep_busy           (sweep_busy),
    .pad_start            (pad_start),
    .pad_slot             (pad_slot),
    .pad_unit             (pad_unit),
    .pad_col              (pad_col),
    .pad_busy             (pad_busy),
    .activity_valid       (activity_valid),
    .activity_slot        (activity_slot),
    .asg_valid            (asg_valid),
    .asg_kind             (asg_kind),
    .asg_tag              (asg_tag),
    .asg_status           (asg_status),
    .asg_lba              (asg_lba),
    .asg_take             (asg_take),
    .ev_append            (ev_append)
  );

  zae_scoreboard #(
    .SB_DEPTH (SB_DEPTH)
  ) u_scoreboard (
    .clk                   (clk),
    .rst                   (rst),
    .st_valid              (st_valid),
    .st_code               (st_code),
    .st_entry              (st_entry),
    .st_die                (st_die),
    .lr_active             (lr_active),
    .lane_reset            (lane_reset),
    .alloc_valid           (alloc_valid),
    .alloc_slot            (alloc_slot),
    .alloc_unit            (alloc_unit),
    .entry_limit           (entry_limit),
    .entry_free_valid      (entry_free_valid),
    .die_free_valid        (die_free_valid),
    .die_free              (die_free),
    .wp_write              (wp_write),
    .wp_write_slot         (wp_write_slot),
    .wp_write_unit         (wp_write_unit),
    .slot_wp               (slot_wp),
    .slot_units            (slot_units),
    .slot_rollback         (slot_rollback),
    .rollback_request      (rollback_request),
    .rollback_request_slot (rollback_request_slot),
    .die_live              (die_live),
    .die_slot              (die_slot),
    .die_unit              (die_unit),
    .die_entry             (die_entry),
    .record_valid          (record_valid),
    .record_slot           (record_slot),
    .record_unit           (record_unit),
    .record_die            (record_die),
    .record_take           (record_take),
    .record_pending        (record_pending),
    .abort_valid           (abort_valid),
    .abort_entry           (abort_entry),
    .abort_die             (abort_die),
    .abort_take            (abort_take),
    .ev_unit_fail          (ev_unit_fail)
  );

  // write pointers in units
  for (genvar s = 0; s < OPEN_SLOTS; s++) begin : slot_unit
    assign slot_wp_unit[s] = slot_wp[s][19:5];
  end

  zae_tag_table u_tag_table (
    .clk              (clk),
    .rst              (rst),
    .commit           (tag_commit),
    .commit_tag       (tag_commit_tag),
    .commit_slot      (tag_commit_slot),
    .commit_zone      (tag_commit_zone),
    .commit_start     (tag_commit_start),
    .commit_sectors   (tag_commit_sectors),
    .commit_announced (tag_commit_announced),
    .busy             (tag_busy),
    .lookup           (lookup),
    .lookup_tag       (lookup_tag),
    .read_busy        (read_busy),
    .read_announced   (read_announced),
    .read_failed      (read_failed),
    .read_slot        (read_slot),
    .read_start       (read_start),
    .read_sectors     (read_sectors),
    .read_missing     (read_missing),
    .count_valid      (count_valid),
    .count_tag        (count_tag),
    .count_missing    (count_missing),
    .check_tag        (check_tag),
    .check_failed     (check_failed),
    .fail_valid       (fail_valid),
    .fail_tag         (fail_tag),
    .sector_open      (sector_open),
    .sector_tag       (sector_tag),
    .slot_wp_unit     (slot_wp_unit),
    .slot_rollback    (slot_rollback),
    .sweep_request    (sweep_request),
    .sweep_busy       (sweep_busy),
    .slot_sweeping    (slot_sweeping),
    .announce_valid   (announce_valid),
    .announce_tag     (announce_tag),
    .final_valid      (final_ready),
    .final_tag        (final_tag),
    .final_failed     (final_failed),
    .final_lba        (final_lba),
    .final_take       (final_take)
  );

  zae_packer u_packer (
    .clk                   (clk),
    .rst                   (rst),
    .run                   (run),
    .dat_valid             (dat_valid),
    .dat_ready             (dat_ready),
    .dat_tag               (dat_tag),
    .dat_sector            (dat_sector),
    .dat_data              (dat_data),
    .lookup                (lookup),
    .lookup_tag            (lookup_tag),
    .tag_busy              (read_busy),
    .tag_announced         (read_announced),
    .tag_failed            (read_failed),
    .tag_slot              (read_slot),
    .tag_start             (read_start),
    .tag_sectors           (read_sectors),
    .tag_missing           (read_missing),
    .check_tag             (check_tag),
    .check_failed          (check_failed),
    .count_valid           (count_valid),
    .count_tag             (count_tag),
    .count_missing         (count_missing),
    .fail_valid            (fail_valid),
    .fail_tag              (fail_tag),
    .sector_open           (sector_open),
    .sector_tag            (sector_tag),
    .slot_zone             (slot_zone),
    .die_live              (die_live),
    .die_slot              (die_slot),
    .die_unit              (die_unit),
    .die_entry             (die_entry),
    .lane_reset            (lane_reset),
    .slot_rollback         (slot_rollback),
    .slot_sweeping         (slot_sweeping),
    .rollback_request      (rollback_request),
    .rollback_request_slot (rollback_request_slot),
    .abort_valid           (abort_valid),
    .abort_entry           (abort_entry),
    .abort_die             (abort_die),
    .abort_take            (abort_take),
    .alloc_valid           (alloc_valid),
    .alloc_die             (die_free),
    .sl_valid              (sl_valid),
    .sl_die                (sl_die),
    .sl_buf                (sl_buf),
    .pad_start             (pad_start),
    .pad_slot              (pad_slot),
    .pad_unit              (pad_unit),
    .pad_col               (pad_col),
    .pad_busy              (pad_busy),
    .activity_valid        (activity_valid),
    .activity_slot         (activity_slot),
    .wr_valid              (wr_valid),
    .wr_lane               (wr_lane),
    .wr_hi                 (wr_hi),
    .wr_addr               (wr_addr),
    .wr_data               (wr_data),
    .uc_valid              (uc_valid),
    .uc_lane               (uc_lane),
    .uc_op                 (uc_op),
    .uc_entry              (uc_entry),
    .uc_die                (uc_die),
    .uc_buf                (uc_buf),
    .uc_col                (uc_col),
    .uc_pad                (uc_pad),
    .uc_zone               (uc_zone),
    .uc_unit               (uc_unit),
    .ev_proto_err          (ev_proto_err),
    .ev_pad                (ev_pad)
  );

  zae_cpl_merge u_cpl_merge (
    .clk            (clk),
    .rst            (rst),
    .slot_zone      (slot_zone),
    .record_valid   (record_valid),
    .record_slot    (record_slot),
    .record_unit    (record_unit),
    .record_die     (record_die),
    .record_take    (record_take),
    .record_pending (record_pending),
    .asg_valid      (asg_valid),
    .asg_kind       (asg_kind),
    .asg_tag        (asg_tag),
    .asg_status     (asg_status),
    .asg_lba        (asg_lba),
    .asg_take       (asg_take),
    .final_ready    (final_ready),
    .final_tag      (final_tag),
    .final_failed   (final_failed),
    .final_lba      (final_lba),
    .final_take     (final_take),
    .announce_valid (announce_valid),
    .announce_tag   (announce_tag),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_kind       (cpl_kind),
    .cpl_tag        (cpl_tag),
    .cpl_status     (cpl_status),
    .cpl_lba        (cpl_lba),
    .cpl_die        (cpl_die),
    .ev_final       (ev_final)
  );

endmodule
