// Tag table: state of the 64 appends, flushes and finishes in flight
//
// Each tag keeps its slot, zone, first offset, length and the number of sectors still
// missing. One read port serves the packer, which looks a tag up at the first beat of a
// sector, and a walker that takes the port in every other cycle and visits the tags in
// turn. The walker marks a tag done once its slot's write pointer has passed its last
// sector, fails the incomplete tags of a slot that rolled back, and hands a ready final
// to the completion port one at a time.
module zae_tag_table
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              commit,
  input  logic [5:0]        commit_tag,
  input  logic [3:0]        commit_slot,
  input  logic [7:0]        commit_zone,
  input  logic [19:0]       commit_start,
  input  logic [8:0]        commit_sectors,
  input  logic              commit_announced,
  output logic [63:0]       busy,

  input  logic              lookup,
  input  logic [5:0]        lookup_tag,
  output logic              read_busy,
  output logic              read_announced,
  output logic              read_failed,
  output logic [3:0]        read_slot,
  output logic [19:0]       read_start,
  output logic [8:0]        read_sectors,
  output logic [8:0]        read_missing,

  input  logic              count_valid,
  input  logic [5:0]        count_tag,
  input  logic [8:0]        count_missing,

  input  logic [5:0]        check_tag,
  output logic              check_failed,
  input  logic              fail_valid,
  input  logic [5:0]        fail_tag,
  input  logic              sector_open,
  input  logic [5:0]        sector_tag,

  input  logic [15:0][14:0] slot_wp_unit,
  input  logic [15:0]       slot_rollback,
  input  logic              sweep_request,
  output logic              sweep_busy,
  output logic [15:0]       slot_sweeping,

  input  logic              announce_valid,
  input  logic [5:0]        announce_tag,

  output logic              final_valid,
  output logic [5:0]        final_tag,
  output logic              final_failed,
  output logic [27:0]       final_lba,
  input  logic              final_take
);

  localparam int TAGS = 64;

  // A sweep lasts one full walk plus the two walker stages behind the port.
  localparam logic [6:0] SWEEP_STEPS = 7'd66;

  // rows
  logic [TAGS-1:0]       announced;
  logic [TAGS-1:0]       failed;
  logic [TAGS-1:0]       done;
  logic [TAGS-1:0][3:0]  slot;
  logic [TAGS-1:0][7:0]  zone;
  logic [TAGS-1:0][19:0] start;
  logic [TAGS-1:0][8:0]  sectors;
  logic [TAGS-1:0][8:0]  missing;

  logic [TAGS-1:0] commit_hot;
  logic [TAGS-1:0] count_hot;
  logic [TAGS-1:0] fail_hot;
  logic [TAGS-1:0] announce_hot;
  logic [TAGS-1:0] free_hot;
  logic [TAGS-1:0] walk_write_hot;
  logic [TAGS-1:0] read_hot;
  logic [TAGS-1:0] lookup_hot;
  logic [TAGS-1:0] walk_hot;
  logic [TAGS-1:0] check_hot;

  logic        read_done;
  logic [7:0]  read_zone;

  // walker
  logic [5:0]  walk_tag;
  logic        walk_read;
  logic        w1_valid;
  logic [5:0]  w1_tag;
  logic        w1_busy;
  logic        w1_announced;
  logic        w1_failed;
  logic        w1_done;
  logic        w1_sweeping;
  logic [14:0] w1_wp_unit;
  logic [19:0] w1_start;
  logic [8:0]  w1_sectors;
  logic        w1_drained;
  logic [7:0]  w1_zone;
  logic [3:0]  w1_slot;
  logic [20:0] w1_end;
  logic        w1_complete;
  logic        w1_open;
  logic        w2_valid;
  logic [5:0]  w2_tag;
  logic [7:0]  w2_zone;
  logic [19:0] w2_start;
  logic        w2_busy;
  logic        w2_announced;
  logic        w2_failed;
  logic        w2_done;
  logic        w2_sweeping;
  logic        w2_drained;
  logic        w2_complete;
  logic        w2_open;
  logic        w2_ok;
  logic        w2_fail;
  logic        w2_ready;
  logic        w2_held;
  logic        w2_due;
  logic        w2_emit;
  logic        w2_again;
  logic        final_hold;
  logic        final_open;
  logic [6:0]  sweep_count;

  // write and read selects
  assign commit_hot = TAGS'(commit) << commit_tag;
  assign count_hot = TAGS'(count_valid) << count_tag;
  assign fail_hot = TAGS'(fail_valid) << fail_tag;
  assign announce_hot = TAGS'(announce_valid) << announce_tag;
  assign free_hot = TAGS'(final_take) << final_tag;
  assign walk_write_hot = TAGS'(w2_valid) << w2_tag;
  assign lookup_hot = TAGS'(1) << lookup_tag;
  assign walk_hot = TAGS'(1) << walk_tag;
  assign read_hot = lookup ? lookup_hot : walk_hot;
  assign check_hot = TAGS'(1) << check_tag;

  // rows written whole at commit
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (commit_hot[t]) begin
        slot[t] <= commit_slot;
        zone[t] <= commit_zone;
        start[t] <= commit_start;
        sectors[t] <= commit_sectors;
      end
    end
  end

  // A commit never meets a count (the assign unit waits for it), so the missing rows
  // share one write value.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (commit_hot[t] || count_hot[t]) begin
        missing[t] <= commit ? commit_sectors : count_missing;
      end
    end
  end

  // flags
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst) begin
        busy[t] <= 1'b0;
        announced[t] <= 1'b0;
        failed[t] <= 1'b0;
        done[t] <= 1'b0;
      end else if (commit_hot[t]) begin
        busy[t] <= 1'b1;
        announced[t] <= commit_announced;
        failed[t] <= 1'b0;
        done[t] <= 1'b0;
      end else begin
        if (free_hot[t]) begin
          busy[t] <= 1'b0;
        end
        if (announce_hot[t]) begin
          announced[t] <= 1'b1;
        end
        if (fail_hot[t] || (walk_write_hot[t] && w2_fail)) begin
          failed[t] <= 1'b1;
        end
        if (walk_write_hot[t] && w2_ok) begin
          done[t] <= 1'b1;
        end
      end
    end
  end

  // shared read port
  always_comb begin
    read_busy = 1'b0;
    read_announced = 1'b0;
    read_failed = 1'b0;
    read_done = 1'b0;
    read_slot = '0;
    read_zone = '0;
    read_start = '0;
    read_sectors = '0;
    read_missing = '0;
    for (int t = 0; t < TAGS; t++) begin
      read_busy = read_busy | (busy[t] & read_hot[t]);
      read_announced = read_announced | (announced[t] & read_hot[t]);
      read_failed = read_failed | (failed[t] & read_hot[t]);
      read_done = read_done | (done[t] & read_hot[t]);
      read_slot = read_slot | (slot[t] & {4{read_hot[t]}});
      read_zone = read_zone | (zone[t] & {8{read_hot[t]}});
      read_start = read_start | (start[t] & {20{read_hot[t]}});
      read_sectors = read_sectors | (sectors[t] & {9{read_hot[t]}});
      read_missing = read_missing | (missing[t] & {9{read_hot[t]}});
    end
  end

  assign check_failed = |(failed & check_hot);

  // The walker reads in every cycle that the packer leaves the port free. A final that
  // is taken squashes the stage holding the same tag, because that read saw it busy.
  // A due final that cannot go into the hold sends the walker back to read its tag
  // again, and the stage behind it is dropped.
  assign walk_read = !lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_tag <= '0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      if (w2_again) begin
        walk_tag <= w2_tag;
      end else if (walk_read) begin
        walk_tag <= walk_tag + 6'd1;
      end
      w1_valid <= walk_read && !w2_again && !(final_take && (final_tag == walk_tag));
      w2_valid <= w1_valid && !w2_again && !(final_take && (final_tag == w1_tag));
    end
    if (walk_read) begin
      w1_tag <= walk_tag;
      w1_busy <= read_busy;
      w1_announced <= read_announced;
      w1_failed <= read_failed;
      w1_done <= read_done;
      w1_slot <= read_slot;
      w1_zone <= read_zone;
      w1_start <= read_start;
      w1_sectors <= read_sectors;
      w1_drained <= read_missing == 9'd0;
    end
  end

  // the write pointer has passed the last sector when it is at least start + sectors
  assign w1_sweeping = slot_sweeping[w1_slot];
  assign w1_wp_unit = slot_wp_unit[w1_slot];
  assign w1_end = {1'b0, w1_start} + {12'd0, w1_sectors};
  assign w1_complete = {1'b0, w1_wp_unit, 5'd0} >= w1_end;
  assign w1_open = sector_open && (sector_tag == w1_tag);

  always_ff @(posedge clk) begin
    w2_tag <= w1_tag;
    w2_zone <= w1_zone;
    w2_start <= w1_start;
    w2_busy <= w1_busy;
    w2_announced <= w1_announced;
    w2_failed <= w1_failed;
    w2_done <= w1_done;
    w2_sweeping <= w1_sweeping;
    w2_drained <= w1_drained;
    w2_complete <= w1_complete;
    w2_open <= w1_open;
  end

  // Missing sectors are counted down at the first beat of each sector, so a failed tag's
  // final also waits while one of its sectors is still open at the data port.
  assign w2_ok = w2_busy && !w2_failed && (w2_done || w2_complete);
  assign w2_fail = w2_busy && !w2_failed && !w2_done && !w2_complete && w2_sweeping;
  assign w2_ready = w2_announced && (w2_ok || (w2_busy && w2_failed && w2_drained && !w2_open));

  // The hold is refilled in the cycle its final is taken, so finals can leave one per
  // cycle. A stage-2 read of the held tag itself is not due again, because it saw the
  // tag before the take cleared it.
  assign w2_held = final_hold && (final_tag == w2_tag);
  assign w2_due = w2_valid && w2_ready && !w2_held;
  assign w2_emit = w2_due && (!final_hold || final_take);
  assign w2_again = w2_due && !w2_emit;

  // final hold
  always_ff @(posedge clk) begin
    if (rst) begin
      final_hold <= 1'b0;
    end else if (w2_emit) begin
      final_hold <= 1'b1;
    end else if (final_take) begin
      final_hold <= 1'b0;
    end
    if (w2_emit) begin
      final_tag <= w2_tag;
      final_lba <= {w2_zone, w2_start};
      final_failed <= w2_failed;
    end
  end

  // The held final can wait behind retire records while another sector of its tag
  // starts, so a failed final is checked against the open sector again on its way out.
  assign final_open = final_failed && sector_open && (sector_tag == final_tag);
  assign final_valid = final_hold && !final_open;

  // rollback sweeps and release laps
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_count <= '0;
      slot_sweeping <= '0;
    end else begin
      if ((|slot_rollback) || sweep_request) begin
        sweep_count <= SWEEP_STEPS;
      end else if (sweep_count != 7'd0 && w2_valid && !w2_again) begin
        sweep_count <= sweep_count - 7'd1;
      end
      if (|slot_rollback) begin
        slot_sweeping <= slot_sweeping | slot_rollback;
      end else if (sweep_count == 7'd0) begin
        slot_sweeping <= '0;
      end
    end
  end

  assign sweep_busy = sweep_count != 7'd0;

endmodule
