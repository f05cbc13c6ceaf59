// Assignment: open-zone slots, command checks, offsets, unit and die allocation, pads
//
// Commands are taken one at a time. We find the zone in the 16 open-zone slots (or read
// it in from the zone table, releasing the least recently used slot when all are taken),
// check tag, state and capacity, give every unit that the append starts an entry and a
// die, then commit the new allocation pointer and the tag. A rollback of the slot while
// a command is between its check and its commit squashes it, and it is run again.
module zae_assign
  import zae_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic               init_done,

  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [1:0]         cmd_op,
  input  logic [5:0]         cmd_tag,
  input  logic [7:0]         cmd_zone,
  input  logic [7:0]         cmd_nsect_m1,

  input  logic               zcmd_valid,
  output logic               zcmd_ready,
  input  logic [2:0]         zcmd_op,
  input  logic [7:0]         zcmd_zone,
  input  logic [19:0]        zcmd_arg,
  output logic               zrsp_valid,
  output logic               zrsp_error,
  output logic [63:0]        zrsp_data,

  input  logic               idle_pad_enable,
  input  logic [23:0]        idle_limit,

  // zone table
  output logic               table_req_valid,
  output logic               table_req_write,
  output logic [7:0]         table_req_zone,
  output logic [63:0]        table_req_data,
  input  logic               table_rsp_valid,
  input  logic [63:0]        table_rsp_data,

  output logic [15:0][7:0]   slot_zone,

  // scoreboard
  input  logic [15:0][19:0]  slot_wp,
  input  logic [15:0][6:0]   slot_units,
  input  logic [15:0]        slot_rollback,
  input  logic               record_pending,
  input  logic               entry_free_valid,
  input  logic               die_free_valid,
  output logic               alloc_valid,
  output logic [3:0]         alloc_slot,
  output logic [6:0]         alloc_unit,
  output logic               wp_write,
  output logic [3:0]         wp_write_slot,
  output logic [14:0]        wp_write_unit,

  // tags
  input  logic [63:0]        tag_busy,
  output logic               tag_commit,
  output logic [5:0]         tag_commit_tag,
  output logic [3:0]         tag_commit_slot,
  output logic [7:0]         tag_commit_zone,
  output logic [19:0]        tag_commit_start,
  output logic [8:0]         tag_commit_sectors,
  output logic               tag_commit_announced,
  input  logic               tag_count_valid,
  input  logic [15:0]        slot_sweeping,
  output logic               sweep_request,
  input  logic               sweep_busy,

  // pads and activity
  output logic               pad_start,
  output logic [3:0]         pad_slot,
  output logic [14:0]        pad_unit,
  output logic [4:0]         pad_col,
  input  logic               pad_busy,
  input  logic               activity_valid,
  input  logic [3:0]         activity_slot,

  // assignment completion
  output logic               asg_valid,
  output logic [1:0]         asg_kind,
  output logic [5:0]         asg_tag,
  output logic [2:0]         asg_status,
  output logic [27:0]        asg_lba,
  input  logic               asg_take,

  output logic               ev_append
);

  typedef enum logic [4:0] {
    A_IDLE,
    A_LOOKUP,
    A_DECIDE,
    A_FILL,
    A_FILL_WAIT,
    A_EVICT,
    A_EVICT_WAIT,
    A_CHECK,
    A_CHECK2,
    A_UNITS,
    A_ALLOC,
    A_COMMIT,
    A_PAD,
    A_FLUSH_COMMIT,
    A_EMIT,
    A_ZONE_LOCAL,
    A_ZONE_WAIT,
    A_ZONE_APPLY,
    A_PAD_READ,
    A_PAD_START
  } assign_state_t;

  assign_state_t state;
  assign_state_t pad_return;

  // slots; capacity is kept in units because it is always a multiple of 32 sectors
  logic [15:0]       slot_valid;
  logic [15:0][2:0]  slot_state;
  logic [15:0][14:0] slot_cap;
  logic [15:0][19:0] slot_ap;
  logic [15:0][3:0]  slot_idle;
  logic [15:0][3:0]  recency;

  // held inputs
  logic        cmd_held;
  logic [1:0]  held_op;
  logic [5:0]  held_tag;
  logic [7:0]  held_zone;
  logic [7:0]  held_nsect_m1;
  logic        zcmd_held;
  logic [2:0]  zheld_op;
  logic [7:0]  zheld_zone;
  logic [19:0] zheld_arg;
  logic        take_cmd;
  logic        take_zcmd;

  // command in progress
  logic        cur_zone_cmd;
  logic [2:0]  cur_op;
  logic [5:0]  cur_tag;
  logic [7:0]  cur_zone;
  logic [7:0]  cur_nsect_m1;
  logic [19:0] cur_arg;
  logic        cur_append;
  logic        cur_finish;

  logic [15:0] zone_hit;
  logic        hit_found;
  logic [3:0]  hit_index;
  logic        looked_hit;
  logic [3:0]  looked_slot;
  logic        looked_tag_busy;
  logic [3:0]  slot;
  logic [15:0] slot_hot;
  logic        free_found;
  logic [3:0]  free_index;

  // one read of the slot fields, at the slot in hand or at the pad target
  logic [3:0]  view_slot;
  logic [2:0]  view_state;
  logic [14:0] view_cap;
  logic [19:0] view_ap;
  logic [19:0] view_wp;
  logic [6:0]  view_units;
  logic [7:0]  view_zone;
  logic [63:0] view_entry;

  // check results
  logic [2:0]  check_state;
  logic [14:0] check_cap;
  logic [19:0] check_ap;
  logic [8:0]  check_sectors;
  logic [20:0] check_sum;
  logic [14:0] check_first_unit;
  logic [14:0] check_end_unit;
  logic [19:0] new_ap;
  logic [6:0]  next_unit;
  logic [3:0]  units_left;
  logic        alloc_gap;
  logic [2:0]  result_status;

  logic        slot_rolling;
  logic        ap_partial;
  logic        lap_asked;
  logic        lap_done;

  // zone command
  logic        zone_remote;
  logic [63:0] zone_entry;
  logic        zone_busy;
  logic        local_busy;
  logic [63:0] local_result;
  logic        local_error;
  logic        local_reset;
  logic        local_write;
  logic        edit_reset;
  logic        edit_write;

  // idle time
  logic [20:0] tick_count;
  logic        tick;
  logic [15:0] idle_due;
  logic        idle_found;
  logic [3:0]  idle_index;
  logic        idle_request;
  logic [3:0]  idle_slot;
  logic        idle_go;

  // slot actions of this cycle
  logic        do_fill;
  logic        do_release;
  logic        evict_ready;
  logic        do_commit;
  logic        do_flush_commit;
  logic        do_pad;
  logic [3:0]  pad_target;
  logic [19:0] pad_ap;
  logic [19:0] padded_ap;
  logic        pad_partial;
  logic        do_local;
  logic        do_touch;
  logic [15:0] touch_match;
  logic [15:0] touch_shift;

  // slot write buses
  logic [15:0] fill_hot;
  logic [15:0] release_hot;
  logic [15:0] ap_hot;
  logic [19:0] ap_value;
  logic [15:0] state_hot;
  logic [2:0]  state_value;
  logic [15:0] cap_hot;
  logic [14:0] cap_value;

  assign slot = looked_slot;
  assign slot_rolling = |((slot_rollback | slot_sweeping) & slot_hot);

  // A slot's write pointer may move back (release or zone reset) only after a full walk
  // of the tag table, so that every tag it completed has been marked done.
  assign lap_done = lap_asked && !sweep_busy;

  // held command and zone command
  assign take_zcmd = (state == A_IDLE) && !idle_go && zcmd_held;
  assign take_cmd = (state == A_IDLE) && !idle_go && !zcmd_held && cmd_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_held <= 1'b0;
      zcmd_held <= 1'b0;
      cmd_ready <= 1'b0;
      zcmd_ready <= 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        cmd_held <= 1'b1;
      end else if (take_cmd) begin
        cmd_held <= 1'b0;
      end
      if (zcmd_valid && zcmd_ready) begin
        zcmd_held <= 1'b1;
      end else if (take_zcmd) begin
        zcmd_held <= 1'b0;
      end
      cmd_ready <= run && init_done && !(cmd_held && !take_cmd) && !(cmd_valid && cmd_ready);
      zcmd_ready <= run && init_done && !(zcmd_held && !take_zcmd) && !(zcmd_valid && zcmd_ready);
    end
    if (cmd_valid && cmd_ready) begin
      held_op <= cmd_op;
      held_tag <= cmd_tag;
      held_zone <= cmd_zone;
      held_nsect_m1 <= cmd_nsect_m1;
    end
    if (zcmd_valid && zcmd_ready) begin
      zheld_op <= zcmd_op;
      zheld_zone <= zcmd_zone;
      zheld_arg <= zcmd_arg;
    end
  end

  // slot lookup
  always_comb begin
    for (int s = 0; s < OPEN_SLOTS; s++) begin
      zone_hit[s] = slot_valid[s] && (slot_zone[s] == cur_zone);
    end
  end

  zae_first_one #(.WIDTH(16)) u_hit (
    .bits  (zone_hit),
    .found (hit_found),
    .index (hit_index)
  );

  zae_first_one #(.WIDTH(16)) u_free_slot (
    .bits  (~slot_valid),
    .found (free_found),
    .index (free_index)
  );

  // slot view
  assign view_slot = ((state == A_EVICT_WAIT) || (state == A_PAD_READ) || (state == A_PAD_START)) ? pad_target : slot;
  assign view_state = slot_state[view_slot];
  assign view_cap = slot_cap[view_slot];
  assign view_ap = slot_ap[view_slot];
  assign view_wp = slot_wp[view_slot];
  assign view_units = slot_units[view_slot];
  assign view_zone = slot_zone[view_slot];
  assign view_entry = {1'b0, view_state, view_cap, 5'd0, view_ap, view_wp};

  // append arithmetic
  assign check_sectors = {1'b0, cur_nsect_m1} + 9'd1;
  assign cur_append = !cur_zone_cmd && (cur_op[1:0] == CMD_APPEND);
  assign cur_finish = !cur_zone_cmd && (cur_op[1:0] == CMD_FINISH);
  assign ap_partial = check_ap[4:0] != 5'd0;
  assign new_ap = check_sum[19:0];
  assign check_end_unit = new_ap[19:5] + {14'd0, new_ap[4:0] != 5'd0};

  // The zone command edits the table's read data or the slot in hand. The edit is
  // registered in the response while it waits, and applied from there.
  assign local_busy = (view_units != 7'd0) || (view_ap != view_wp) || pad_busy || record_pending;
  assign zone_entry = zone_remote ? table_rsp_data : view_entry;
  assign zone_busy = !zone_remote && local_busy;

  zae_zone_edit u_edit (
    .op     (cur_op),
    .arg    (cur_arg),
    .entry  (zone_entry),
    .busy   (zone_busy),
    .result (local_result),
    .error  (local_error),
    .reset  (local_reset),
    .write  (local_write)
  );

  // Idle time is counted in eighths of IDLE_LIMIT on a free-running tick, so a slot is
  // due after nine ticks: at least IDLE_LIMIT and at most nine eighths of it.
  assign tick = tick_count >= (idle_limit[23:3] + {20'd0, idle_limit[2:0] != 3'd0});

  always_ff @(posedge clk) begin
    if (rst || tick) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 21'd1;
    end
  end

  // A generate loop keeps the slot index constant, because Icarus cannot take a part
  // select after a variable index into a packed array.
  for (genvar s = 0; s < OPEN_SLOTS; s++) begin : idle_check
    assign idle_due[s] = slot_valid[s] && (slot_idle[s] == 4'd9) && (slot_ap[s][4:0] != 5'd0);
  end

  zae_first_one #(.WIDTH(16)) u_idle (
    .bits  (idle_due),
    .found (idle_found),
    .index (idle_index)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_request <= 1'b0;
    end else if (idle_go || !idle_pad_enable) begin
      idle_request <= 1'b0;
    end else if (!idle_request && idle_found) begin
      idle_request <= 1'b1;
      idle_slot <= idle_index;
    end
  end

  assign idle_go = (state == A_IDLE) && idle_request && !pad_busy;

  // main sequence
  always_comb begin
    evict_ready = !slot_rollback[pad_target] && !slot_sweeping[pad_target] && (view_units == 7'd0) && (view_ap == view_wp) && !pad_busy && !record_pending;
    do_fill = (state == A_FILL_WAIT) && table_rsp_valid;
    do_release = (state == A_EVICT_WAIT) && evict_ready && lap_done;
    do_commit = (state == A_COMMIT) && !slot_rolling && !asg_valid && !tag_count_valid;
    do_flush_commit = (state == A_FLUSH_COMMIT) && !slot_rolling && !tag_count_valid;
    do_local = (state == A_ZONE_APPLY) && !zone_remote && !slot_rolling;
    do_pad = (state == A_PAD_START) && !slot_rollback[pad_target] && !pad_busy && pad_partial;
    do_touch = do_fill || do_commit || do_flush_commit;
    sweep_request = !lap_asked && (((state == A_EVICT_WAIT) && evict_ready) || ((state == A_ZONE_LOCAL) && !slot_rolling && (cur_op == ZCMD_RESET)));
  end

  // allocation and tag commit act in the cycle of the decision, so that the scoreboard's
  // candidates and chain counts seen here are never a cycle old
  assign alloc_valid = (state == A_ALLOC) && !slot_rolling && (units_left != 4'd0) && !alloc_gap && entry_free_valid && die_free_valid;
  assign alloc_slot = slot;
  assign alloc_unit = next_unit;

  assign tag_commit = do_commit || do_flush_commit;
  assign tag_commit_tag = cur_tag;
  assign tag_commit_slot = slot;
  assign tag_commit_zone = cur_zone;
  assign tag_commit_start = check_ap;
  assign tag_commit_sectors = do_commit ? check_sectors : 9'd0;
  assign tag_commit_announced = do_flush_commit;

  assign pad_partial = pad_ap[4:0] != 5'd0;
  assign padded_ap = {pad_ap[19:5] + 15'd1, 5'd0};
  assign pad_start = do_pad;
  assign pad_slot = pad_target;
  assign pad_unit = pad_ap[19:5];
  assign pad_col = pad_ap[4:0];

  // zone table requests, registered again in the table wrapper
  always_comb begin
    table_req_valid = 1'b0;
    table_req_write = 1'b0;
    table_req_zone = cur_zone;
    table_req_data = view_entry;
    if ((state == A_DECIDE) && cur_zone_cmd && !looked_hit) begin
      table_req_valid = 1'b1;
    end
    if ((state == A_FILL) && free_found) begin
      table_req_valid = 1'b1;
    end
    if (do_release) begin
      table_req_valid = 1'b1;
      table_req_write = 1'b1;
      table_req_zone = view_zone;
      table_req_data = view_entry;
    end
    if ((state == A_ZONE_APPLY) && zone_remote) begin
      table_req_valid = edit_write;
      table_req_write = 1'b1;
      table_req_data = zrsp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= A_IDLE;
      zrsp_valid <= 1'b0;
      wp_write <= 1'b0;
      asg_valid <= 1'b0;
      ev_append <= 1'b0;
      alloc_gap <= 1'b0;
      lap_asked <= 1'b0;
    end else begin
      if (sweep_request) begin
        lap_asked <= 1'b1;
      end else if ((state == A_IDLE) || do_release) begin
        lap_asked <= 1'b0;
      end
      zrsp_valid <= 1'b0;
      wp_write <= 1'b0;
      ev_append <= 1'b0;
      if (asg_take) begin
        asg_valid <= 1'b0;
      end
      case (state)
        A_IDLE: begin
          // an idle pad goes ahead of the next command
          if (idle_go) begin
            pad_target <= idle_slot;
            pad_return <= A_IDLE;
            state <= A_PAD_READ;
          end else if (take_zcmd) begin
            cur_zone_cmd <= 1'b1;
            cur_op <= zheld_op;
            cur_zone <= zheld_zone;
            cur_arg <= zheld_arg;
            state <= A_LOOKUP;
          end else if (take_cmd) begin
            cur_zone_cmd <= 1'b0;
            cur_op <= {1'b0, held_op};
            cur_tag <= held_tag;
            cur_zone <= held_zone;
            cur_nsect_m1 <= held_nsect_m1;
            state <= A_LOOKUP;
          end
        end
        A_LOOKUP: begin
          looked_hit <= hit_found;
          looked_slot <= hit_index;
          slot_hot <= zone_hit;
          looked_tag_busy <= tag_busy[cur_tag];
          state <= A_DECIDE;
        end
        A_DECIDE: begin
          if (cur_zone_cmd) begin
            zone_remote <= !looked_hit;
            if (looked_hit) begin
              state <= A_ZONE_LOCAL;
            end else begin
              state <= A_ZONE_WAIT;
            end
          end else if (looked_tag_busy) begin
            result_status <= STS_TAG_BUSY;
            state <= A_EMIT;
          end else if (looked_hit) begin
            state <= A_CHECK;
          end else begin
            state <= A_FILL;
          end
        end
        A_FILL: begin
          // with every slot taken, the least recently used one is drained first
          if (free_found) begin
            looked_slot <= free_index;
            slot_hot <= 16'd1 << free_index;
            state <= A_FILL_WAIT;
          end else begin
            pad_target <= recency[OPEN_SLOTS-1];
            state <= A_EVICT;
          end
        end
        A_FILL_WAIT: begin
          if (table_rsp_valid) begin
            wp_write <= 1'b1;
            wp_write_slot <= slot;
            wp_write_unit <= table_rsp_data[19:5];
            state <= A_CHECK;
          end
        end
        A_EVICT: begin
          if (!pad_busy) begin
            pad_return <= A_EVICT_WAIT;
            state <= A_PAD_READ;
          end
        end
        A_EVICT_WAIT: begin
          if (do_release) begin
            state <= A_FILL;
          end
        end
        A_CHECK: begin
          check_state <= view_state;
          check_cap <= view_cap;
          check_ap <= view_ap;
          if (!slot_rolling) begin
            state <= A_CHECK2;
          end
        end
        A_CHECK2: begin
          check_sum <= {1'b0, check_ap} + {12'd0, check_sectors};
          check_first_unit <= check_ap[19:5] + {14'd0, ap_partial};
          if (slot_rolling) begin
            state <= A_CHECK;
          end else if (cur_append) begin
            if ((check_state != ZS_EMPTY) && (check_state != ZS_OPEN)) begin
              result_status <= STS_ZONE_STATE;
              state <= A_EMIT;
            end else begin
              state <= A_UNITS;
            end
          end else begin
            if ((check_state == ZS_READONLY) || (check_state == ZS_OFFLINE)) begin
              result_status <= STS_ZONE_STATE;
              state <= A_EMIT;
            end else begin
              state <= A_PAD;
            end
          end
        end
        A_UNITS: begin
          units_left <= 4'(check_end_unit - check_first_unit);
          next_unit <= check_first_unit[6:0];
          alloc_gap <= 1'b0;
          if (slot_rolling) begin
            state <= A_CHECK;
          end else if (check_sum > {1'b0, check_cap, 5'd0}) begin
            result_status <= STS_BOUNDARY;
            state <= A_EMIT;
          end else begin
            state <= A_ALLOC;
          end
        end
        A_ALLOC: begin
          if (slot_rolling) begin
            state <= A_CHECK;
          end else if (units_left == 4'd0) begin
            state <= A_COMMIT;
          end else if (alloc_valid) begin
            next_unit <= next_unit + 7'd1;
            units_left <= units_left - 4'd1;
            alloc_gap <= 1'b1;
          end else begin
            alloc_gap <= 1'b0;
          end
        end
        A_COMMIT: begin
          if (slot_rolling) begin
            state <= A_CHECK;
          end else if (do_commit) begin
            asg_valid <= 1'b1;
            asg_kind <= CPL_ASSIGNED;
            asg_tag <= cur_tag;
            asg_status <= STS_OK;
            asg_lba <= {cur_zone, check_ap};
            ev_append <= 1'b1;
            state <= A_IDLE;
          end
        end
        A_PAD: begin
          if (!pad_busy) begin
            pad_target <= slot;
            pad_return <= A_FLUSH_COMMIT;
            state <= A_PAD_READ;
          end
        end
        A_PAD_READ: begin
          pad_ap <= view_ap;
          if (!slot_rollback[pad_target]) begin
            state <= A_PAD_START;
          end
        end
        A_PAD_START: begin
          // a rollback moves the pointer, so it is read again
          if (slot_rollback[pad_target]) begin
            state <= A_PAD_READ;
          end else if (!pad_busy || !pad_partial) begin
            check_ap <= pad_partial ? padded_ap : pad_ap;
            state <= pad_return;
          end
        end
        A_FLUSH_COMMIT: begin
          if (slot_rolling) begin
            state <= A_CHECK;
          end else if (do_flush_commit) begin
            state <= A_IDLE;
          end
        end
        A_EMIT: begin
          if (!asg_valid) begin
            asg_valid <= 1'b1;
            asg_kind <= cur_append ? CPL_ASSIGNED : CPL_FINAL;
            asg_tag <= cur_tag;
            asg_status <= result_status;
            asg_lba <= {cur_zone, 20'd0};
            state <= A_IDLE;
          end
        end
        A_ZONE_LOCAL: begin
          zrsp_error <= local_error;
          zrsp_data <= local_result;
          edit_reset <= local_reset;
          edit_write <= local_write;
          if (slot_rolling) begin
            state <= A_ZONE_LOCAL;
          end else if ((cur_op == ZCMD_FINISH) && (view_ap[4:0] != 5'd0) && (view_state != ZS_READONLY) && (view_state != ZS_OFFLINE)) begin
            // a finish pads the partial unit first
            if (!pad_busy) begin
              pad_target <= slot;
              pad_return <= A_ZONE_LOCAL;
              state <= A_PAD_READ;
            end
          end else if ((cur_op != ZCMD_RESET) || lap_done) begin
            state <= A_ZONE_APPLY;
          end
        end
        A_ZONE_WAIT: begin
          zrsp_error <= local_error;
          zrsp_data <= local_result;
          edit_reset <= local_reset;
          edit_write <= local_write;
          if (table_rsp_valid) begin
            state <= A_ZONE_APPLY;
          end
        end
        A_ZONE_APPLY: begin
          if (zone_remote || !slot_rolling) begin
            zrsp_valid <= 1'b1;
            if (!zone_remote && edit_reset) begin
              wp_write <= 1'b1;
              wp_write_slot <= slot;
              wp_write_unit <= 15'd0;
            end
            state <= A_IDLE;
          end else begin
            state <= A_ZONE_LOCAL;
          end
        end
        default: begin
          state <= A_IDLE;
        end
      endcase
    end
  end

  // Slot write buses. A fill, pad, commit or zone command writes one slot through a
  // shared value, and a rollback puts each rolled slot's pointer back to its own write
  // pointer. A rollback never meets another write of the same slot.
  assign fill_hot = {16{do_fill}} & (16'd1 << slot);
  assign release_hot = {16{do_release}} & (16'd1 << pad_target);
  assign ap_hot = ({16{do_fill || do_commit || (do_local && edit_write && edit_reset)}} & (16'd1 << slot)) | ({16{do_pad}} & (16'd1 << pad_target));
  assign state_hot = {16{do_fill || do_commit || (do_flush_commit && cur_finish) || (do_local && edit_write)}} & (16'd1 << slot);
  assign cap_hot = {16{do_fill || (do_local && edit_write)}} & (16'd1 << slot);

  always_comb begin
    if (do_fill) begin
      ap_value = table_rsp_data[39:20];
      state_value = table_rsp_data[62:60];
      cap_value = table_rsp_data[59:45];
    end else if (do_pad) begin
      ap_value = padded_ap;
      state_value = zrsp_data[62:60];
      cap_value = zrsp_data[59:45];
    end else if (do_commit) begin
      ap_value = new_ap;
      state_value = (new_ap == {check_cap, 5'd0}) ? ZS_FULL : ZS_OPEN;
      cap_value = zrsp_data[59:45];
    end else if (do_flush_commit) begin
      ap_value = 20'd0;
      state_value = ZS_FULL;
      cap_value = zrsp_data[59:45];
    end else begin
      ap_value = 20'd0;
      state_value = zrsp_data[62:60];
      cap_value = zrsp_data[59:45];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < OPEN_SLOTS; s++) begin
      if (rst || fill_hot[s] || release_hot[s]) begin
        slot_valid[s] <= !rst && fill_hot[s];
      end
      if (fill_hot[s]) begin
        slot_zone[s] <= cur_zone;
      end
      if (cap_hot[s]) begin
        slot_cap[s] <= cap_value;
      end
      if (ap_hot[s] || slot_rollback[s]) begin
        slot_ap[s] <= slot_rollback[s] ? slot_wp[s] : ap_value;
      end
      if (state_hot[s] || (slot_rollback[s] && (slot_state[s] == ZS_FULL))) begin
        slot_state[s] <= slot_rollback[s] ? ZS_OPEN : state_value;
      end
    end
  end

  // Recency is a list of slots, most recently used first. A touched slot moves to the
  // front and the slots ahead of its old place move back by one.
  always_comb begin
    for (int p = 0; p < OPEN_SLOTS; p++) begin
      touch_match[p] = recency[p] == slot;
    end
    for (int p = 0; p < OPEN_SLOTS; p++) begin
      touch_shift[p] = |(touch_match >> p);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < OPEN_SLOTS; p++) begin
      if (rst) begin
        recency[p] <= 4'(p);
      end else if (do_touch && touch_shift[p]) begin
        recency[p] <= (p == 0) ? slot : recency[(p == 0) ? 0 : p - 1];
      end
    end
  end

  // idle time
  always_ff @(posedge clk) begin
    for (int s = 0; s < OPEN_SLOTS; s++) begin
      if (rst || (activity_valid && (activity_slot == 4'(s))) || (do_touch && (slot == 4'(s)))) begin
        slot_idle[s] <= '0;
      end else if (tick && (slot_idle[s] != 4'd9)) begin
        slot_idle[s] <= slot_idle[s] + 4'd1;
      end
    end
  end

endmodule
