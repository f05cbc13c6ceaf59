// Scoreboard: unit entries, per-slot retire and rollback, lane status and die state
//
// Each open-zone slot keeps its units as a chain of entries in unit order. An entry's
// rank counts the entries ahead of it, so the head has rank zero, and every retire of
// the slot takes one off. Retired entries keep counting, so that write pointer plus rank
// gives back the unit for the retire record. Lane status is registered once and marks
// its entry in the next cycle, and in the cycle after that every slot retires a passed
// head or rolls back if one of its units failed.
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
  input  logic [14:0]       wp_write_unit,
  output logic [15:0][19:0] slot_wp,
  output logic [15:0][6:0]  slot_units,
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
  localparam int RW = EW + 1;

  // registered lane returns
  logic [7:0]      st_valid_q;
  logic [7:0][2:0] st_code_q;
  logic [7:0][6:0] st_entry_q;
  logic [7:0][1:0] st_die_q;
  logic [7:0]      st_ok;

  // entries
  logic [SB_DEPTH-1:0]         e_valid;
  logic [SB_DEPTH-1:0]         e_final;
  logic [SB_DEPTH-1:0]         e_passed;
  logic [SB_DEPTH-1:0]         e_retired;
  logic [SB_DEPTH-1:0]         e_cancel;
  logic [SB_DEPTH-1:0]         e_abort;
  logic [SB_DEPTH-1:0][RW-1:0] e_rank;
  logic [SB_DEPTH-1:0][3:0]    e_slot;
  logic [SB_DEPTH-1:0][15:0]   e_slot_hot;
  logic [SB_DEPTH-1:0][4:0]    e_die;

  logic [7:0]             lane_pass_or_done;
  logic [7:0]             lane_fail_or_done;
  logic [7:0][SB_DEPTH-1:0] lane_hot;
  logic [SB_DEPTH-1:0]    hit_pass_or_done;
  logic [SB_DEPTH-1:0]    hit_fail_or_done;
  logic [SB_DEPTH-1:0]    hit_pass;
  logic [SB_DEPTH-1:0]    hit_final;
  logic [SB_DEPTH-1:0]    hit_done;
  logic [SB_DEPTH-1:0]    e_chain;
  logic [SB_DEPTH-1:0]    e_head;
  logic [SB_DEPTH-1:0]    e_ready;
  logic [SB_DEPTH-1:0]    e_failed;
  logic [SB_DEPTH-1:0]    e_lane_reset;
  logic [SB_DEPTH-1:0]    e_rollback;
  logic [SB_DEPTH-1:0]    e_step;
  logic [SB_DEPTH-1:0]    e_count;
  logic [SB_DEPTH-1:0]    late_hot;
  logic [SB_DEPTH-1:0]    alloc_hot;
  logic [SB_DEPTH-1:0]    record_hot;
  logic [SB_DEPTH-1:0]    abort_hot;

  // slots
  logic [15:0]       ready_any;
  logic [15:0]       fail_any;
  logic [15:0]       retire;
  logic [15:0]       retired_q;
  logic [15:0][14:0] wp_unit;
  logic              late_valid;
  logic [EW-1:0]     late_entry;
  logic [3:0]        late_slot;
  logic              late_owed;
  logic              owed;
  logic [RW-1:0]     alloc_rank;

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
  logic [EW-1:0] die_entry_index [32];

  // entry candidate
  logic          entry_found;
  logic [EW-1:0] entry_index;
  logic          entry_cand_valid;
  logic [EW-1:0] entry_cand;
  logic          entry_limit_ok;

  // record and abort pickers, sharing one read of the entry fields
  logic          record_found;
  logic [EW-1:0] record_index;
  logic [1:0]    record_step;
  logic [EW-1:0] record_pick;
  logic [14:0]   record_wp_unit;
  logic [RW-1:0] record_rank;
  logic          abort_found;
  logic [EW-1:0] abort_index;
  logic [1:0]    abort_step;
  logic [EW-1:0] abort_pick;
  logic          port_record;
  logic [SB_DEPTH-1:0] port_hot;
  logic [3:0]    port_slot;
  logic [RW-1:0] port_rank;
  logic [4:0]    port_die;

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

  // Status decode. Two trees per entry carry pass, fail and abort-done: both are set
  // only by an abort-done, one of them by a pass or a fail.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_pass_or_done[l] = st_ok[l] && ((st_code_q[l] == ST_PASS) || (st_code_q[l] == ST_ABORT_DONE));
      lane_fail_or_done[l] = st_ok[l] && ((st_code_q[l] == ST_FAIL) || (st_code_q[l] == ST_CRC_FAIL) || (st_code_q[l] == ST_ABORT_DONE));
      lane_hot[l] = SB_DEPTH'(128'd1 << st_entry_q[l]);
    end
    hit_pass_or_done = '0;
    hit_fail_or_done = '0;
    for (int l = 0; l < LANES; l++) begin
      hit_pass_or_done = hit_pass_or_done | (lane_hot[l] & {SB_DEPTH{lane_pass_or_done[l]}});
      hit_fail_or_done = hit_fail_or_done | (lane_hot[l] & {SB_DEPTH{lane_fail_or_done[l]}});
    end
    hit_done = hit_pass_or_done & hit_fail_or_done;
    hit_pass = hit_pass_or_done & ~hit_fail_or_done;
    hit_final = hit_pass_or_done ^ hit_fail_or_done;
  end

  // per-entry view of its slot and lane
  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      e_chain[e] = e_valid[e] && !e_retired[e] && !e_cancel[e];
      e_head[e] = e_rank[e] == '0;
      e_ready[e] = e_chain[e] && e_head[e] && e_final[e] && e_passed[e];
      e_failed[e] = e_chain[e] && e_final[e] && !e_passed[e];
      e_rollback[e] = |(slot_rollback & e_slot_hot[e]);
    end
  end

  // Lane reset by entry, in a generate loop because Icarus cannot take a part select
  // after a variable index into a packed array.
  for (genvar e = 0; e < SB_DEPTH; e++) begin : entry_lane
    assign e_lane_reset[e] = lane_reset[e_die[e][2:0]];
  end

  // rank steps, from the retire of the entry's slot
  always_comb begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      e_step[e] = |(retire & e_slot_hot[e]);
      e_count[e] = (e_chain[e] || e_retired[e]) && (e_step[e] || (late_hot[e] && late_owed));
    end
  end

  // per-slot retire and rollback
  always_comb begin
    ready_any = '0;
    fail_any = {16{rollback_request}} & (16'd1 << rollback_request_slot);
    for (int e = 0; e < SB_DEPTH; e++) begin
      ready_any = ready_any | (e_slot_hot[e] & {16{e_ready[e]}});
      fail_any = fail_any | (e_slot_hot[e] & {16{e_failed[e]}});
    end
  end

  assign retire = ready_any & ~fail_any & ~slot_rollback;

  // A new entry takes the chain count as its rank and owes one step if its slot retired
  // in the cycle it joined. This keeps the retire decision out of the allocation path.
  // The newest entry cannot have passed yet, so the step may wait while its slot keeps
  // retiring, and no allocation is made while it is owed.
  assign alloc_rank = RW'(slot_units[alloc_slot]);
  assign late_owed = owed || (late_valid && (|(retired_q & (16'd1 << late_slot))));
  assign late_hot = SB_DEPTH'(1) << late_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= 1'b0;
      owed <= 1'b0;
    end else begin
      late_valid <= alloc_valid;
      owed <= late_owed && retire[late_slot];
    end
    retired_q <= retire;
    if (alloc_valid) begin
      late_entry <= entry_cand;
      late_slot <= alloc_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < OPEN_SLOTS; s++) begin
      if (rst) begin
        slot_rollback[s] <= 1'b0;
        slot_units[s] <= '0;
        wp_unit[s] <= '0;
      end else begin
        slot_rollback[s] <= fail_any[s] && !slot_rollback[s];
        if (wp_write && (wp_write_slot == 4'(s))) begin
          wp_unit[s] <= wp_write_unit;
        end else if (retire[s]) begin
          wp_unit[s] <= wp_unit[s] + 15'd1;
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

  always_comb begin
    for (int s = 0; s < OPEN_SLOTS; s++) begin
      slot_wp[s] = {wp_unit[s], 5'd0};
    end
  end

  // Entry fields, written whole at allocation. The slot is also kept one-hot, because
  // the per-slot retire, rollback and step logic would otherwise decode it in every entry.
  assign alloc_hot = {SB_DEPTH{alloc_valid}} & (SB_DEPTH'(1) << entry_cand);

  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (alloc_hot[e]) begin
        e_slot[e] <= alloc_slot;
        e_slot_hot[e] <= 16'd1 << alloc_slot;
        e_die[e] <= die_cand;
      end
    end
  end

  // ranks
  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (alloc_hot[e]) begin
        e_rank[e] <= alloc_rank;
      end else if (e_count[e]) begin
        e_rank[e] <= e_rank[e] - RW'(1);
      end
    end
  end

  // entry states
  always_ff @(posedge clk) begin
    for (int e = 0; e < SB_DEPTH; e++) begin
      if (rst) begin
        e_valid[e] <= 1'b0;
        e_final[e] <= 1'b0;
        e_passed[e] <= 1'b0;
        e_retired[e] <= 1'b0;
        e_cancel[e] <= 1'b0;
        e_abort[e] <= 1'b0;
      end else if (alloc_hot[e]) begin
        e_valid[e] <= 1'b1;
        e_final[e] <= 1'b0;
        e_passed[e] <= 1'b0;
        e_retired[e] <= 1'b0;
        e_cancel[e] <= 1'b0;
        e_abort[e] <= 1'b0;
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
          end else if (abort_take && abort_hot[e]) begin
            e_abort[e] <= 1'b0;
          end
        end else if (e_rollback[e]) begin
          // cancelled, freed now if its final status is in, else aborted
          if (e_final[e] || hit_final[e] || e_lane_reset[e]) begin
            e_valid[e] <= 1'b0;
          end else begin
            e_cancel[e] <= 1'b1;
            e_abort[e] <= 1'b1;
          end
        end else if (e_ready[e] && e_step[e]) begin
          e_retired[e] <= 1'b1;
        end else begin
          if (hit_pass[e]) begin
            e_passed[e] <= 1'b1;
          end
          if (hit_final[e] || e_lane_reset[e]) begin
            e_final[e] <= 1'b1;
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
        end else if (die_loading[d] && st_ok[d % LANES] && ((st_code_q[d % LANES] == ST_PROG_STARTED) || (st_code_q[d % LANES] == ST_CRC_FAIL) || (st_code_q[d % LANES] == ST_ABORT_DONE)) && (st_die_q[d % LANES] == 2'(d / LANES)) && (st_entry_q[d % LANES] == 7'(die_entry_index[d]))) begin
          die_loading[d] <= 1'b0;
          die_live[d] <= 1'b0;
        end else if (slot_rollback[die_slot[d]]) begin
          die_live[d] <= 1'b0;
        end
      end
      if (alloc_valid && die_cand_hot[d]) begin
        die_entry_index[d] <= entry_cand;
        die_slot[d] <= alloc_slot;
        die_unit[d] <= alloc_unit;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      die_entry[d] = 7'(die_entry_index[d]);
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

  // The lowest free entry is below the limit exactly when any free entry is, so the
  // limit is checked on the index alone.
  zae_first_one #(.WIDTH(SB_DEPTH)) u_entry (
    .bits  (~e_valid),
    .found (entry_found),
    .index (entry_index)
  );

  assign entry_limit_ok = (entry_limit == 7'd0) || (7'(entry_index) < entry_limit);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_cand_valid <= 1'b0;
    end else begin
      entry_cand_valid <= entry_found && entry_limit_ok;
    end
    entry_cand <= entry_index;
  end

  assign entry_free_valid = entry_cand_valid && !owed;

  // entry field read, shared by the record and abort pickers (records first)
  assign port_record = record_step == 2'd1;
  assign port_hot = SB_DEPTH'(1) << (port_record ? record_pick : abort_pick);

  always_comb begin
    port_slot = '0;
    port_rank = '0;
    port_die = '0;
    for (int e = 0; e < SB_DEPTH; e++) begin
      port_slot = port_slot | (e_slot[e] & {4{port_hot[e]}});
      port_rank = port_rank | (e_rank[e] & {RW{port_hot[e]}});
      port_die = port_die | (e_die[e] & {5{port_hot[e]}});
    end
  end

  // retire records, one at a time: pick, read the entry with its slot's write pointer
  // in one cycle, add, hold
  zae_first_one #(.WIDTH(SB_DEPTH)) u_record (
    .bits  (e_retired),
    .found (record_found),
    .index (record_index)
  );

  assign record_hot = SB_DEPTH'(1) << record_pick;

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
          record_slot <= port_slot;
          record_die <= port_die;
          record_rank <= port_rank;
          record_wp_unit <= wp_unit[port_slot];
          record_step <= 2'd2;
        end
        2'd2: begin
          record_unit <= record_wp_unit + {{(15-RW){record_rank[RW-1]}}, record_rank};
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
  assign record_pending = |e_retired;

  // aborts, one at a time: pick, read the die, hold
  zae_first_one #(.WIDTH(SB_DEPTH)) u_abort (
    .bits  (e_abort),
    .found (abort_found),
    .index (abort_index)
  );

  assign abort_hot = SB_DEPTH'(1) << abort_pick;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_step <= '0;
    end else begin
      case (abort_step)
        2'd0: begin
          if (abort_found) begin
            abort_pick <= abort_index;
            abort_step <= 2'd1;
          end
        end
        2'd1: begin
          if (!port_record) begin
            abort_die <= port_die;
            abort_step <= 2'd2;
          end
        end
        default: begin
          if (abort_take || !(|(e_abort & abort_hot))) begin
            abort_step <= 2'd0;
          end
        end
      endcase
    end
  end

  assign abort_valid = (abort_step == 2'd2) && (|(e_abort & abort_hot));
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
