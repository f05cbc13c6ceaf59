// Tag table: state of the 64 appends, flushes and finishes in flight
//
// A tag is committed by the assign unit with the number of chain units that must still
// retire before it is complete. Every retire of its slot counts that down, and the final
// check needs no write pointer compare. A rollback fails every incomplete tag of the
// slot, and a failed tag is done once all its sectors have arrived.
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
  input  logic [6:0]        commit_units,
  input  logic              commit_announced,
  output logic [63:0]       busy,

  input  logic [5:0]        read_tag,
  output logic              read_busy,
  output logic              read_announced,
  output logic              read_failed,
  output logic [3:0]        read_slot,
  output logic [19:0]       read_start,
  output logic [8:0]        read_sectors,

  input  logic [5:0]        check_tag,
  output logic              check_failed,

  input  logic              count_valid,
  input  logic [5:0]        count_tag,
  input  logic              fail_valid,
  input  logic [5:0]        fail_tag,

  input  logic [15:0]       slot_retired,
  input  logic [15:0]       slot_rollback,

  input  logic              announce_valid,
  input  logic [5:0]        announce_tag,
  input  logic              free_valid,
  input  logic [5:0]        free_tag,

  output logic [63:0]       final_ready,
  input  logic [5:0]        final_tag,
  output logic              final_failed,
  output logic [27:0]       final_lba
);

  localparam int TAGS = 64;

  logic [TAGS-1:0]       announced;
  logic [TAGS-1:0]       failed;
  logic [TAGS-1:0][3:0]  slot;
  logic [TAGS-1:0][7:0]  zone;
  logic [TAGS-1:0][19:0] start;
  logic [TAGS-1:0][8:0]  sectors;
  logic [TAGS-1:0][8:0]  missing;
  logic [TAGS-1:0][6:0]  units;
  logic [TAGS-1:0]       retired;
  logic [TAGS-1:0]       rolled;
  logic [TAGS-1:0]       count_hot;
  logic [TAGS-1:0]       read_hot;
  logic [TAGS-1:0]       check_hot;
  logic [TAGS-1:0]       final_hot;
  logic [8:0]            counted_missing;
  logic [8:0]            counted_next;

  // slot events seen by each tag
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      retired[t] = |(slot_retired & (16'd1 << slot[t]));
      rolled[t] = |(slot_rollback & (16'd1 << slot[t]));
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (rst) begin
        busy[t] <= 1'b0;
        announced[t] <= 1'b0;
        failed[t] <= 1'b0;
      end else if (commit && (commit_tag == 6'(t))) begin
        busy[t] <= 1'b1;
        announced[t] <= commit_announced;
        failed[t] <= 1'b0;
        slot[t] <= commit_slot;
        zone[t] <= commit_zone;
        start[t] <= commit_start;
        sectors[t] <= commit_sectors;
        missing[t] <= commit_sectors;
        units[t] <= commit_units;
      end else begin
        if (free_valid && (free_tag == 6'(t))) begin
          busy[t] <= 1'b0;
          announced[t] <= 1'b0;
        end
        if (announce_valid && (announce_tag == 6'(t))) begin
          announced[t] <= 1'b1;
        end
        if (busy[t] && ((rolled[t] && (units[t] != 7'd0)) || (fail_valid && (fail_tag == 6'(t))))) begin
          failed[t] <= 1'b1;
        end
        if (retired[t] && (units[t] != 7'd0)) begin
          units[t] <= units[t] - 7'd1;
        end
        if (count_valid && (count_tag == 6'(t))) begin
          missing[t] <= counted_next;
        end
      end
    end
  end

  // one-hot selects for the reads
  assign count_hot = 64'd1 << count_tag;
  assign read_hot = 64'd1 << read_tag;
  assign check_hot = 64'd1 << check_tag;
  assign final_hot = 64'd1 << final_tag;

  // one sector counted per cycle, through a single decrement
  always_comb begin
    counted_missing = '0;
    for (int t = 0; t < TAGS; t++) begin
      counted_missing = counted_missing | (missing[t] & {9{count_hot[t]}});
    end
  end

  assign counted_next = counted_missing - {8'd0, counted_missing != 9'd0};

  // reads for the packer and the final scanner
  always_comb begin
    read_slot = '0;
    read_start = '0;
    read_sectors = '0;
    final_lba = '0;
    for (int t = 0; t < TAGS; t++) begin
      read_slot = read_slot | (slot[t] & {4{read_hot[t]}});
      read_start = read_start | (start[t] & {20{read_hot[t]}});
      read_sectors = read_sectors | (sectors[t] & {9{read_hot[t]}});
      final_lba = final_lba | ({zone[t], start[t]} & {28{final_hot[t]}});
    end
  end

  assign read_busy = |(busy & read_hot);
  assign read_announced = |(announced & read_hot);
  assign read_failed = |(failed & read_hot);
  assign check_failed = |(failed & check_hot);
  assign final_failed = |(failed & final_hot);

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      final_ready[t] = busy[t] && announced[t] && (failed[t] ? (missing[t] == 9'd0) : (units[t] == 7'd0));
    end
  end


endmodule
