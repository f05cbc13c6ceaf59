// Scoreboard: unit entries, per-slot retire and rollback, lane status and die state
//
// Each open-zone slot keeps its units as a chain of entries in unit order. An entry's
// rank counts the entries ahead of it in its chain, so the head has rank zero and a
// retire only decrements the ranks of its slot. Lane status is registered once and
// marks its entry in the next cycle. In the cycle after that every slot retires a
// passed head, or rolls back if one of its units failed.
module zae_scoreboard
  import zae_pkg::*;
#(
  parameter int SB_DEPTH = 64
) (
  input  logic              clk,
  input  logic              rst,

  input  logic [7:0]        st_valid,
  input  logic [7:0][2:0]   st_code,
  input  logic [7:0][6:0]   st_entry,
  input  logic [7:0][1:0]   st_die,
  input  logic [7:0]        lr_active,
  output logic [7:0]        lane_reset,

  input  logic              alloc_valid,
  input  logic [3:0]        alloc_slot,
  input  logic [6:0]        alloc_unit,
  input  logic [6:0]        entry_limit,
  output logic              entry_free_valid,
  output logic              die_free_valid,
  output logic [4:0]        die_free,

  input  logic              wp_write,
  input  logic [3:0]        wp_write_slot,
  input  logic [19:0]       wp_write_value,
  output logic [15:0][19:0] slot_wp,
  output logic [15:0][6:0]  slot_units,
  output logic [15:0]       slot_retired,
  output logic [15:0]       slot_rollback,
  input  logic              rollback_request,
  input  logic [3:0]        rollback_request_slot,

  output logic [31:0]       die_live,
  output logic [31:0][3:0]  die_slot,
  output logic [31:0][6:0]  die_unit,
  output logic [31:0][6:0]  die_entry,

  output logic              record_valid,
  output logic [3:0]        record_slot,
  output logic [14:0]       record_unit,
  output logic [4:0]        record_die,
  input  logic              record_take,
  output logic              record_pending,

  output logic              abort_valid,
  output logic [6:0]        abort_entry,
  output logic [4:0]        abort_die,
  input  logic              abort_take,

  output logic              ev_unit_fail
);

  localparam int EW = $clog2(SB_DEPTH);

  // registered lane returns
  logic [7:0]      st_valid_q;
  logic [7:0][2:0] st_code_q;
  logic [7:0][6:0] st_entry_q;
  logic [7:0][1:0] st_die_q;
  logic [7:0]      st_ok;

  // entries
  logic [SB_DEPTH-1:0]       e_valid;
  logic [SB_DEPTH-1:0]       e_chain;
  logic [SB_DEPTH-1:0]       e_final;
  logic [SB_DEPTH-1:0]       e_passed;
  logic [SB_DEPTH-1:0]       e_retired;
  logic [SB_DEPTH-1:0]       e_cancel;
  logic [SB_DEPTH-1:0]       e_abort;
  logic [SB_DEPTH-1:0]       e_head;
  logic [SB_DEPTH-1:0]       e_late;
  logic [SB_DEPTH-1:0][6:0]  e_rank;
  logic [SB_DEPTH-1:0][3:0]  e_slot;
  logic [SB_DEPTH-1:0][6:0]  e_unit;
  logic [SB_DEPTH-1:0][15:0] e_slot_hot;
  logic [SB_DEPTH-1:0][4:0]  e_die;

  logic [7:0]          lane_pass;
  logic [7:0]          lane_fail;
  logic [7:0]          lane_done;
  logic [7:0][127:0]   lane_hot;
  logic [SB_DEPTH-1:0] hit_pass;
  logic [SB_DEPTH-1:0] hit_fail;
  logic [SB_DEPTH-1:0] hit_done;
  logic [SB_DEPTH-1:0] e_ready;
  logic [SB_DEPTH-1:0] e_failed;
  logic [SB_DEPTH-1:0] e_lane_reset;
  logic [SB_DEPTH-1:0] e_rollback;
  logic [SB_DEPTH-1:0] e_step;
  logic [SB_DEPTH-1:0] e_late_step;

  // slots
  logic [15:0] ready_any;
  logic [15:0] fail_any;
  logic [15:0] blocked;
  logic [15:0] retire;
  logic [6:0]  alloc_rank;

  // dies
  logic [31:0] die_avail;
  logic [31:0] die_loading;
  logic [31:0] die_ok;
  logic [31:0] die_ahead;
  logic [4:0]  die_pointer;
  logic        die_ahead_found;
  logic [4:0]  die_ahead_index;
  logic        die_any_found;
  logic [4:0]  die_any_index;
  logic        die_cand_valid;
  logic [4:0]  die_cand;
  logic [31:0] die_cand_hot;

  // entry candidate
  logic [SB_DEPTH-1:0] below_limit;
  logic                entry_found;
  logic [EW-1:0]       entry_index;
  logic                entry_cand_valid;
  logic [EW-1:0]       entry_cand;
  logic [SB_DEPTH-1:0] entry_cand_hot;

  // record and abort pickers
  logic          record_found;
  logic [EW-1:0] record_index;
  logic [1:0]    record_step;
  logic [3:0]    record_entry_slot;
  logic [6:0]    record_entry_low;
  logic [4:0]    record_entry_die;
  logic [14:0]   record_base;
  logic [6:0]    record_back;
  logic [SB_DEPTH-1:0] record_hot;
  logic [SB_DEPTH-1:0] abort_hot;
  logic [6:0]    record_low;
  logic [14:0]   record_wp_unit;
  logic [EW-1:0] record_pick;
  logic          abort_found;
  logic [EW-1:0] abort_index;
  logic          abort_hold;
  logic [EW-1:0] abort_pick;

  logic [3:0] fail_count;
  logic [6:0] fail_backlog;

  // lane returns, one register stage
  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid_q <= '0;
      lane_reset <= '0;
    end else begin
      st_valid_q <= st_valid;
      lane_reset <= lr_active;
    end
    st_code_q <= st_code;
    st_entry_q <= st_entry;
    st_die_q <= st_die;
  end

  // status of a resetting lane is ignored
  assign st_ok = st_valid_q & ~lane_reset;

  // status decode, one entry decoder per lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_pass[l] = st_ok[l] && (st_code_q[l] == ST_PASS);
      lane_fail[l] = st_ok[l] && ((st_code_q[l] == ST_FAIL) || (st_code_q[l] == ST_CRC_FAIL));
      lane_done[l] = st_ok[l] && (st_code_q[l] == ST_ABORT_DONE);
      lane_hot[l] = 128'd1 << st_entry_q[l];
    end
    hit_pass = '0;
    hit_fail = '0;
    hit_done = '0;
    for (int l = 0; l < LANES; l++) begin
      hit_pass = hit_pass | (lane_hot[l][SB_DEPTH-1:0] & {SB_DEPTH{lane_pass[l]}});
      hit_fail = hit_fail | (lane_hot[l][SB_DEPTH-1:0] & {SB_DEPTH{lane_fail[l]}});
      hit_done = hit_done | (lane_hot[l][SB_DEPTH-1:0] & {SB_DEPTH{lane_done[l]}});
    end
  end

  // per-slot retire and rollback
  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      e_slot_hot[e] = 16'd1 << e_slot[e];
      e_ready[e] = e_valid[e] && e_chain[e] && e_head[e] && e_final[e] && e_passed[e];
      e_failed[e] = e_valid[e] && e_chain[e] && e_final[e] && !e_passed[e];
    end
    ready_any = '0;
    fail_any = {16{rollback_request}} & (16'd1 << rollback_request_slot);
    for (int e = 0; e < SB_DEPTH; e++) begin
      ready_any = ready_any | (e_slot_hot[e] & {16{e_ready[e]}});
      fail_any = fail_any | (e_slot_hot[e] & {16{e_failed[e]}});
    end
  end

  assign blocked = fail_any | slot_rollback;
  assign retire = ready_any & ~blocked;

  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      e_lane_reset[e] = lane_reset[e_die[e][2:0]];
      e_rollback[e] = |(slot_rollback & e_slot_hot[e]);
      e_step[e] = |(retire & e_slot_hot[e]);
      e_late_step[e] = e_late[e] && (|(slot_retired & e_slot_hot[e]));
    end
  end

  // A new entry takes the chain count as its rank and, one cycle later, takes one off
  // if its slot retired in the cycle it joined. This keeps the retire decision out of
  // the allocation path, at the cost of a head that is known a cycle late.
  assign alloc_rank = slot_units[alloc_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < OPEN_SLOTS; s++) begin
      if (rst) begin
        slot_rollback[s] <= 1'b0;
        slot_retired[s] <= 1'b0;
        slot_units[s] <= '0;
        slot_wp[s] <= '0;
      end else begin
        slot_rollback[s] <= fail_any[s] && !slot_rollback[s];
        slot_retired[s] <= retire[s];
        if (wp_write && (wp_write_slot == 4'(s))) begin
          slot_wp[s] <= wp_write_value;
        end else if (retire[s]) begin
          slot_wp[s] <= slot_wp[s] + 20'd32;
        end
        if (slot_rollback[s]) begin
          slot_units[s] <= '0;
        end else if (alloc_valid && (alloc_slot == 4'(s))) begin
          if (!retire[s]) begin
            slot_units[s] <= slot_units[s] + 7'd1;
          end
        end else if (retire[s]) begin
          slot_units[s] <= slot_units[s] - 7'd1;
        end
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (rst) begin
        e_valid[e] <= 1'b0;
        e_chain[e] <= 1'b0;
        e_final[e] <= 1'b0;
        e_passed[e] <= 1'b0;
        e_retired[e] <= 1'b0;
        e_cancel[e] <= 1'b0;
        e_abort[e] <= 1'b0;
        e_head[e] <= 1'b0;
        e_late[e] <= 1'b0;
      end else if (alloc_valid && entry_cand_hot[e]) begin
        e_valid[e] <= 1'b1;
        e_chain[e] <= 1'b1;
        e_final[e] <= 1'b0;
        e_passed[e] <= 1'b0;
        e_retired[e] <= 1'b0;
        e_cancel[e] <= 1'b0;
        e_abort[e] <= 1'b0;
        e_head[e] <= (alloc_rank == 7'd0);
        e_late[e] <= 1'b1;
        e_rank[e] <= alloc_rank;
        e_slot[e] <= alloc_slot;
        e_unit[e] <= alloc_unit;
        e_die[e] <= die_cand;
      end else if (e_valid[e]) begin
        if (e_retired[e]) begin
          if (record_take && record_hot[e]) begin
            e_valid[e] <= 1'b0;
            e_retired[e] <= 1'b0;
          end
        end else if (e_cancel[e]) begin
          if (e_lane_reset[e] || hit_done[e]) begin
            e_valid[e] <= 1'b0;
            e_cancel[e] <= 1'b0;
            e_abort[e] <= 1'b0;
          end else if (abort_take && (abort_pick == EW'(e))) begin
            e_abort[e] <= 1'b0;
          end
        end else if (e_rollback[e]) begin
          // cancelled, freed now if its final status is in, else aborted
          e_chain[e] <= 1'b0;
          e_head[e] <= 1'b0;
          if (e_final[e] || hit_pass[e] || hit_fail[e] || e_lane_reset[e]) begin
            e_valid[e] <= 1'b0;
          end else begin
            e_cancel[e] <= 1'b1;
            e_abort[e] <= 1'b1;
          end
        end else if (e_ready[e] && e_step[e]) begin
          e_chain[e] <= 1'b0;
          e_head[e] <= 1'b0;
          e_retired[e] <= 1'b1;
        end else begin
          if (hit_pass[e]) begin
            e_final[e] <= 1'b1;
            e_passed[e] <= 1'b1;
          end
          if (hit_fail[e] || e_lane_reset[e]) begin
            e_final[e] <= 1'b1;
          end
          e_late[e] <= 1'b0;
          if (e_step[e] && e_late_step[e]) begin
            e_rank[e] <= e_rank[e] - 7'd2;
            e_head[e] <= (e_rank[e] == 7'd2);
          end else if (e_step[e] || e_late_step[e]) begin
            e_rank[e] <= e_rank[e] - 7'd1;
            e_head[e] <= (e_rank[e] == 7'd1);
          end
        end
      end
    end
  end

  // dies
  always_ff @(posedge clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (rst || lane_reset[d % LANES]) begin
        die_avail[d] <= 1'b0;
        die_loading[d] <= 1'b0;
        die_live[d] <= 1'b0;
      end else begin
        if (st_ok[d % LANES] && (st_code_q[d % LANES] == ST_DIE_READY) && (st_die_q[d % LANES] == 2'(d / LANES))) begin
          die_avail[d] <= 1'b1;
        end
        if (alloc_valid && die_cand_hot[d]) begin
          die_loading[d] <= 1'b1;
          die_live[d] <= 1'b1;
          die_entry[d] <= 7'(entry_cand);
          die_slot[d] <= alloc_slot;
          die_unit[d] <= alloc_unit;
        end else if (die_loading[d] && st_ok[d % LANES] && ((st_code_q[d % LANES] == ST_PROG_STARTED) || (st_code_q[d % LANES] == ST_ABORT_DONE)) && (st_die_q[d % LANES] == 2'(d / LANES)) && (st_entry_q[d % LANES] == die_entry[d])) begin
          die_loading[d] <= 1'b0;
          die_live[d] <= 1'b0;
        end else if (slot_rollback[die_slot[d]]) begin
          die_live[d] <= 1'b0;
        end
      end
    end
  end

  // next ready die without a loading unit, round robin
  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      die_ok[d] = die_avail[d] && !die_loading[d] && !lane_reset[d % LANES];
      die_ahead[d] = die_ok[d] && (5'(d) >= die_pointer);
    end
  end

  zae_first_one #(.WIDTH(32)) u_die_ahead (
    .bits  (die_ahead),
    .found (die_ahead_found),
    .index (die_ahead_index)
  );

  zae_first_one #(.WIDTH(32)) u_die_any (
    .bits  (die_ok),
    .found (die_any_found),
    .index (die_any_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      die_cand_valid <= 1'b0;
      die_pointer <= '0;
    end else begin
      die_cand_valid <= die_any_found;
      if (alloc_valid) begin
        die_pointer <= die_cand + 5'd1;
      end
    end
    die_cand <= die_ahead_found ? die_ahead_index : die_any_index;
    die_cand_hot <= 32'd1 << (die_ahead_found ? die_ahead_index : die_any_index);
  end

  assign die_free_valid = die_cand_valid && (|(die_ok & die_cand_hot));
  assign die_free = die_cand;

  // lowest free entry below the limit
  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      below_limit[e] <= (entry_limit == 7'd0) || (7'(e) < entry_limit);
    end
  end

  zae_first_one #(.WIDTH(SB_DEPTH)) u_entry (
    .bits  (~e_valid & below_limit),
    .found (entry_found),
    .index (entry_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_cand_valid <= 1'b0;
    end else begin
      entry_cand_valid <= entry_found;
    end
    entry_cand <= entry_index;
    entry_cand_hot <= SB_DEPTH'(1) << entry_index;
  end

  assign entry_free_valid = entry_cand_valid;

  // retire records, one at a time: pick, read the entry, rebuild the unit, hold
  zae_first_one #(.WIDTH(SB_DEPTH)) u_record (
    .bits  (e_retired),
    .found (record_found),
    .index (record_index)
  );

  assign record_hot = SB_DEPTH'(1) << record_pick;

  always_comb begin
    record_entry_slot = '0;
    record_entry_low = '0;
    record_entry_die = '0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      record_entry_slot = record_entry_slot | (e_slot[e] & {4{record_hot[e]}});
      record_entry_low = record_entry_low | (e_unit[e] & {7{record_hot[e]}});
      record_entry_die = record_entry_die | (e_die[e] & {5{record_hot[e]}});
    end
  end

  // retired units are less than 128 units behind the write pointer, so the low seven
  // bits kept in the entry are enough to rebuild the unit index
  assign record_wp_unit = slot_wp[record_slot][19:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_step <= '0;
    end else begin
      case (record_step)
        2'd0: begin
          if (record_found) begin
            record_pick <= record_index;
            record_step <= 2'd1;
          end
        end
        2'd1: begin
          record_slot <= record_entry_slot;
          record_low <= record_entry_low;
          record_die <= record_entry_die;
          record_step <= 2'd2;
        end
        2'd2: begin
          record_base <= record_wp_unit;
          record_back <= record_wp_unit[6:0] - record_low;
          record_step <= 2'd3;
        end
        default: begin
          if (record_take) begin
            record_step <= 2'd0;
          end
        end
      endcase
    end
  end

  assign record_valid = record_step == 2'd3;
  assign record_unit = record_base - {8'd0, record_back};
  assign record_pending = |e_retired;

  // aborts, one at a time
  zae_first_one #(.WIDTH(SB_DEPTH)) u_abort (
    .bits  (e_abort),
    .found (abort_found),
    .index (abort_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_hold <= 1'b0;
    end else if (abort_hold) begin
      if (abort_take || !e_abort[abort_pick]) begin
        abort_hold <= 1'b0;
      end
    end else if (abort_found) begin
      abort_hold <= 1'b1;
      abort_pick <= abort_index;
    end
  end

  assign abort_hot = SB_DEPTH'(1) << abort_pick;
  assign abort_valid = abort_hold && (|(e_abort & abort_hot));

  always_comb begin
    abort_die = '0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      abort_die = abort_die | (e_die[e] & {5{abort_hot[e]}});
    end
  end

  assign abort_entry = 7'(abort_pick);

  // failed units, counted out one per cycle
  always_comb begin
    fail_count = '0;
    for (int l = 0; l < LANES; l++) begin
      if (st_ok[l] && ((st_code_q[l] == ST_FAIL) || (st_code_q[l] == ST_CRC_FAIL))) begin
        fail_count = fail_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fail_backlog <= '0;
    end else begin
      fail_backlog <= fail_backlog + {3'd0, fail_count} - {6'd0, fail_backlog != 7'd0};
    end
  end

  assign ev_unit_fail = fail_backlog != 7'd0;

endmodule
