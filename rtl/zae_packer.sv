// Packer: sector lookup, sector buffers, write stream and unit commands
//
// Beats run through four registers while the first beat of each sector looks up its
// tag, offset, unit and die. The other 31 beats reuse the result, so lookup never costs
// a beat. The first beat takes a free buffer of its die (the only place the data port
// can stall), and the beats then leave as bank halves on the write stream. A finished
// sector leaves as UC_SECTOR, the unit's 32nd as UC_PROGRAM. Pad sectors use the free
// lookup slots between first beats, and aborts use the free unit-command cycles.
module zae_packer
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              run,

  input  logic              dat_valid,
  output logic              dat_ready,
  input  logic [5:0]        dat_tag,
  input  logic [7:0]        dat_sector,
  input  logic [127:0]      dat_data,

  // tag table
  output logic              lookup,
  output logic [5:0]        lookup_tag,
  input  logic              tag_busy,
  input  logic              tag_announced,
  input  logic              tag_failed,
  input  logic [3:0]        tag_slot,
  input  logic [19:0]       tag_start,
  input  logic [8:0]        tag_sectors,
  input  logic [8:0]        tag_missing,
  output logic [5:0]        check_tag,
  input  logic              check_failed,
  output logic              count_valid,
  output logic [5:0]        count_tag,
  output logic [8:0]        count_missing,
  output logic              fail_valid,
  output logic [5:0]        fail_tag,
  output logic              sector_open,
  output logic [5:0]        sector_tag,

  input  logic [15:0][7:0]  slot_zone,

  // scoreboard
  input  logic [31:0]       die_live,
  input  logic [31:0][3:0]  die_slot,
  input  logic [31:0][6:0]  die_unit,
  input  logic [31:0][6:0]  die_entry,
  input  logic [7:0]        lane_reset,
  input  logic [15:0]       slot_rollback,
  input  logic [15:0]       slot_sweeping,
  output logic              rollback_request,
  output logic [3:0]        rollback_request_slot,
  input  logic              abort_valid,
  input  logic [6:0]        abort_entry,
  input  logic [4:0]        abort_die,
  output logic              abort_take,
  input  logic              alloc_valid,
  input  logic [4:0]        alloc_die,

  // buffer credits
  input  logic [7:0]        sl_valid,
  input  logic [7:0][1:0]   sl_die,
  input  logic [7:0][1:0]   sl_buf,

  // pads and activity
  input  logic              pad_start,
  input  logic [3:0]        pad_slot,
  input  logic [14:0]       pad_unit,
  input  logic [4:0]        pad_col,
  output logic              pad_busy,
  output logic              activity_valid,
  output logic [3:0]        activity_slot,

  output logic              wr_valid,
  output logic [2:0]        wr_lane,
  output logic              wr_hi,
  output logic [7:0]        wr_addr,
  output logic [127:0]      wr_data,

  output logic              uc_valid,
  output logic [2:0]        uc_lane,
  output logic [1:0]        uc_op,
  output logic [6:0]        uc_entry,
  output logic [1:0]        uc_die,
  output logic [1:0]        uc_buf,
  output logic [4:0]        uc_col,
  output logic              uc_pad,
  output logic [7:0]        uc_zone,
  output logic [14:0]       uc_unit,

  output logic              ev_proto_err,
  output logic              ev_pad
);

  // input skid and sector tracking
  logic         skid_valid;
  logic         skid_select;
  logic [5:0]   skid_tag;
  logic [7:0]   skid_sector;
  logic [127:0] skid_data;
  logic         in_valid;
  logic [5:0]   in_tag;
  logic [7:0]   in_sector;
  logic [127:0] in_data;
  logic [4:0]   beat_count;
  logic [5:0]   track_tag;
  logic [7:0]   track_sector;
  logic         in_continues;
  logic         skid_match;
  logic         dat_match;
  logic [4:0]   in_beat;
  logic         advance;
  logic         stall;

  // stage 1: beat and tag fields
  logic         r1_valid;
  logic         r1_first;
  logic [4:0]   r1_beat;
  logic [5:0]   r1_tag;
  logic [7:0]   r1_sector;
  logic [127:0] r1_data;
  logic         r1_busy;
  logic         r1_announced;
  logic         r1_failed;
  logic [3:0]   r1_slot;
  logic [19:0]  r1_start;
  logic [8:0]   r1_sectors;
  logic [8:0]   r1_missing;
  logic [8:0]   r1_missing_next;
  logic         r1_counts;
  logic [8:0]   in_missing;
  logic [19:0]  r1_offset;
  logic         r1_assigned;
  logic         r1_in_range;
  logic         r1_lookup;

  // stage 2: offset known
  logic         r2_valid;
  logic         r2_first;
  logic [4:0]   r2_beat;
  logic [5:0]   r2_tag;
  logic [127:0] r2_data;
  logic         r2_counted;
  logic         r2_lookup;
  logic         r2_pad;
  logic [3:0]   r2_slot;
  logic [14:0]  r2_unit;
  logic [4:0]   r2_col;

  // stage 3: unit matched against the dies' loading units
  logic         r3_valid;
  logic         r3_first;
  logic [4:0]   r3_beat;
  logic [5:0]   r3_tag;
  logic [127:0] r3_data;
  logic         r3_counted;
  logic         r3_lookup;
  logic         r3_pad;
  logic [3:0]   r3_slot;
  logic [14:0]  r3_unit;
  logic [4:0]   r3_col;
  logic [31:0]  column_hot;
  logic [31:0]  r3_match;
  logic [31:0]  r3_column_taken;
  logic         r3_hit;
  logic [4:0]   r3_die;
  logic         r3_claimed;
  logic         r3_ok;

  // stage 4: die known, buffer taken here
  logic         r4_valid;
  logic         r4_first;
  logic [4:0]   r4_beat;
  logic [5:0]   r4_tag;
  logic [127:0] r4_data;
  logic         r4_counted;
  logic         r4_missed;
  logic         first_counted;
  logic         r4_lookup;
  logic         r4_pad;
  logic         r4_ok;
  logic [4:0]   r4_die;
  logic [3:0]   r4_slot;
  logic [14:0]  r4_unit;
  logic [4:0]   r4_col;

  // sector in progress
  logic         ctx_open;
  logic         ctx_own;
  logic         ctx_ok;
  logic         ctx_counted;
  logic [4:0]   ctx_die;
  logic [1:0]   ctx_buf;
  logic [4:0]   ctx_col;
  logic [14:0]  ctx_unit;
  logic [3:0]   ctx_slot;
  logic [5:0]   ctx_tag;
  logic [6:0]   ctx_entry;
  logic         ctx_lost;

  // die buffers and columns
  logic [31:0][3:0]  buffer_free;
  logic [31:0][31:0] column_taken;
  logic [31:0][5:0]  sectors_done;
  logic              cleared_valid;
  logic [4:0]        cleared_die;
  logic [7:0]        credit_valid;
  logic [7:0][1:0]   credit_die;
  logic [7:0][1:0]   credit_buf;
  logic [31:0]       take_hot;
  logic [31:0]       clear_hot;
  logic [31:0]       send_hot;
  logic [31:0]       column_claim;
  logic [5:0]        sector_count;
  logic [31:0][3:0]  buffer_taken;
  logic [31:0][3:0]  buffer_returned;

  // alloc stage decisions
  logic [3:0]   die_buffers;
  logic         buffer_found;
  logic [1:0]   buffer_pick;
  logic         write_first;
  logic         beat_first;
  logic         beat_next;
  logic         beat_last;
  logic         interrupted;
  logic         release_old;
  logic         take_buffer;
  logic         write_now;
  logic         done_now;
  logic         pad_here;
  logic         pad_guard;
  logic         pad_take;
  logic         pad_skip;
  logic         pad_result;

  // finished sectors and unit commands
  logic         ev_valid;
  logic         ev_is_pad;
  logic [4:0]   ev_die;
  logic [1:0]   ev_buf;
  logic [4:0]   ev_col;
  logic [6:0]   ev_entry;
  logic [3:0]   ev_slot;
  logic [14:0]  ev_unit;
  logic         prog_pending;
  logic [4:0]   prog_die;
  logic [6:0]   prog_entry;
  logic [3:0]   prog_slot;
  logic [3:0]   uc_slot;
  logic [14:0]  prog_unit;
  logic         prog_ok;
  logic         ev_ok;
  logic         send_prog;
  logic         send_sector;
  logic         drop_sector;
  logic         send_abort;

  // pad job
  logic         pad_job;
  logic         pad_wait;
  logic [3:0]   pad_job_slot;
  logic [14:0]  pad_job_unit;
  logic [4:0]   pad_job_col;
  logic         pad_inject;

  // Input from the port or the skid. The data select has its own copy of skid_valid,
  // gated by run only so that synthesis keeps the two apart, and the copy steering the
  // tag table's port stays lightly loaded.
  assign in_valid = skid_valid || (dat_valid && dat_ready);
  assign in_tag = skid_valid ? skid_tag : dat_tag;
  assign in_sector = skid_valid ? skid_sector : dat_sector;
  assign in_data = skid_select ? skid_data : dat_data;

  // Both sources are compared with the open sector before the skid select, because
  // the first-beat decision steers the tag table's read port.
  assign sector_open = beat_count != 5'd0;
  assign skid_match = (skid_tag == track_tag) && (skid_sector == track_sector);
  assign dat_match = (dat_tag == track_tag) && (dat_sector == track_sector);
  assign in_continues = sector_open && (skid_valid ? skid_match : dat_match);
  assign in_beat = in_continues ? beat_count : 5'd0;
  assign sector_tag = track_tag;

  // the tag table's port is ours only for the first beat of a sector
  assign lookup = skid_valid ? !(sector_open && skid_match) : (dat_valid && dat_ready && !(sector_open && dat_match));
  assign lookup_tag = in_tag;

  // a count still on its way to the table is taken instead of the row
  always_comb begin
    if (r1_counts && (r1_tag == in_tag)) begin
      in_missing = r1_missing_next;
    end else if (count_valid && (count_tag == in_tag)) begin
      in_missing = count_missing;
    end else begin
      in_missing = tag_missing;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_select <= 1'b0;
      dat_ready <= 1'b0;
      beat_count <= '0;
    end else begin
      if (advance) begin
        skid_valid <= 1'b0;
      end else if (dat_valid && dat_ready) begin
        skid_valid <= 1'b1;
      end
      skid_select <= run && !advance && ((dat_valid && dat_ready) || skid_select);
      dat_ready <= run && !(!advance && (skid_valid || (dat_valid && dat_ready)));
      if (in_valid && advance) begin
        beat_count <= in_beat + 5'd1;
      end
    end
    if (!advance && dat_valid && dat_ready) begin
      skid_tag <= dat_tag;
      skid_sector <= dat_sector;
      skid_data <= dat_data;
    end
    if (in_valid && advance && !in_continues) begin
      track_tag <= in_tag;
      track_sector <= in_sector;
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else if (advance) begin
      r1_valid <= in_valid;
    end
    if (advance) begin
      r1_first <= !in_continues;
      r1_beat <= in_beat;
      r1_tag <= in_tag;
      r1_sector <= in_sector;
      r1_data <= in_data;
      r1_busy <= tag_busy;
      r1_announced <= tag_announced;
      r1_failed <= tag_failed;
      r1_slot <= tag_slot;
      r1_start <= tag_start;
      r1_sectors <= tag_sectors;
      r1_missing <= in_missing;
    end
  end

  assign r1_offset = r1_start + {12'd0, r1_sector};
  assign r1_assigned = r1_busy && r1_announced;
  assign r1_in_range = {1'b0, r1_sector} < r1_sectors;
  assign r1_lookup = r1_assigned && !r1_failed && r1_in_range;
  assign r1_counts = r1_valid && r1_first && r1_assigned && r1_in_range;
  assign r1_missing_next = r1_missing - {8'd0, r1_missing != 9'd0};
  assign pad_inject = advance && !(r1_valid && r1_first) && pad_job && !pad_wait;

  // stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
      r2_lookup <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      count_valid <= advance && r1_counts;
      if (advance) begin
        r2_valid <= r1_valid;
        r2_lookup <= (r1_valid && r1_first && r1_lookup) || pad_inject;
      end
    end
    count_tag <= r1_tag;
    count_missing <= r1_missing_next;
    if (advance) begin
      r2_first <= r1_first;
      r2_beat <= r1_beat;
      r2_tag <= r1_tag;
      r2_data <= r1_data;
      r2_counted <= !r1_assigned || (!r1_failed && !r1_in_range);
      r2_pad <= pad_inject;
      if (pad_inject) begin
        r2_slot <= pad_job_slot;
        r2_unit <= pad_job_unit;
        r2_col <= pad_job_col;
      end else begin
        r2_slot <= r1_slot;
        r2_unit <= r1_offset[19:5];
        r2_col <= r1_offset[4:0];
      end
    end
  end

  // stage 3: match against every die's loading unit
  assign column_hot = 32'd1 << r2_col;

  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
      r3_lookup <= 1'b0;
    end else if (advance) begin
      r3_valid <= r2_valid;
      r3_lookup <= r2_lookup;
    end
    if (advance) begin
      r3_first <= r2_first;
      r3_beat <= r2_beat;
      r3_tag <= r2_tag;
      r3_data <= r2_data;
      r3_counted <= r2_counted;
      r3_pad <= r2_pad;
      r3_slot <= r2_slot;
      r3_unit <= r2_unit;
      r3_col <= r2_col;
      for (int d = 0; d < DIES; d++) begin
        r3_match[d] <= die_live[d] && (die_slot[d] == r2_slot) && (die_unit[d] == r2_unit[6:0]);
        // the column the alloc stage claims in this cycle is not in the mask yet
        r3_column_taken[d] <= (|(column_taken[d] & column_hot)) || (r4_ok && (r4_die == 5'(d)) && (r4_col == r2_col));
      end
    end
  end

  always_comb begin
    r3_die = '0;
    for (int d = 0; d < DIES; d++) begin
      r3_die = r3_die | (5'(d) & {5{r3_match[d]}});
    end
  end

  assign r3_hit = |r3_match;
  assign r3_claimed = (|(r3_match & r3_column_taken)) || (r4_ok && r3_match[r4_die] && (r4_col == r3_col));
  assign r3_ok = r3_lookup && r3_hit && !r3_claimed;

  // stage 4
  always_ff @(posedge clk) begin
    if (rst) begin
      r4_valid <= 1'b0;
      r4_lookup <= 1'b0;
      r4_ok <= 1'b0;
    end else if (advance) begin
      r4_valid <= r3_valid;
      r4_lookup <= r3_lookup;
      r4_ok <= r3_ok;
    end
    if (advance) begin
      r4_first <= r3_first;
      r4_beat <= r3_beat;
      r4_tag <= r3_tag;
      r4_data <= r3_data;
      r4_counted <= r3_first && r3_counted;
      r4_missed <= r3_first && r3_lookup && !r3_ok && !r3_pad;
      r4_pad <= r3_pad;
      r4_die <= r3_die;
      r4_slot <= r3_slot;
      r4_unit <= r3_unit;
      r4_col <= r3_col;
    end
  end

  // alloc stage
  assign die_buffers = buffer_free[r4_die];

  zae_first_one #(.WIDTH(4)) u_buffer (
    .bits  (die_buffers),
    .found (buffer_found),
    .index (buffer_pick)
  );

  // A rollback fails the slot's tags only as the tag table's sweep reaches them, so a
  // missed unit is counted only if its tag is still good and its slot is not sweeping.
  assign check_tag = r4_tag;
  assign first_counted = r4_counted || (r4_missed && !check_failed && !slot_sweeping[r4_slot]);

  assign write_first = r4_valid && r4_first && r4_ok && !r4_pad;
  assign stall = write_first && !buffer_found;
  assign advance = !stall;

  assign ctx_lost = ctx_own && (lane_reset[ctx_die[2:0]] || !die_live[ctx_die]);
  assign beat_first = r4_valid && r4_first && advance;
  assign beat_next = r4_valid && !r4_first;
  assign beat_last = beat_next && (r4_beat == 5'd31);
  assign interrupted = beat_first && ctx_open;
  assign release_old = ctx_own && (ctx_lost || interrupted);
  assign write_now = r4_first ? write_first : (ctx_own && !ctx_lost);
  assign done_now = beat_last && ctx_own && !ctx_lost;

  assign pad_here = r4_lookup && r4_pad;
  assign pad_guard = !beat_last && !(r3_valid && !r3_first && (r3_beat == 5'd31)) && !ev_valid;
  assign pad_take = pad_here && r4_ok && buffer_found && pad_guard;
  assign pad_skip = pad_here && !r4_ok;
  assign pad_result = pad_here;
  assign take_buffer = (write_first && advance) || pad_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_open <= 1'b0;
      ctx_own <= 1'b0;
      ctx_ok <= 1'b0;
      ctx_counted <= 1'b0;
    end else if (beat_first) begin
      ctx_open <= 1'b1;
      ctx_own <= write_first;
      ctx_ok <= write_first;
      ctx_counted <= first_counted;
    end else begin
      if (ctx_lost) begin
        ctx_own <= 1'b0;
        ctx_ok <= 1'b0;
      end
      if (beat_last) begin
        ctx_open <= 1'b0;
        ctx_own <= 1'b0;
      end
    end
    if (beat_first) begin
      ctx_die <= r4_die;
      ctx_buf <= buffer_pick;
      ctx_col <= r4_col;
      ctx_unit <= r4_unit;
      ctx_slot <= r4_slot;
      ctx_tag <= r4_tag;
      ctx_entry <= die_entry[r4_die];
    end
  end

  // an interrupted sector fails its append and rolls its zone back
  always_ff @(posedge clk) begin
    if (rst) begin
      fail_valid <= 1'b0;
      rollback_request <= 1'b0;
      activity_valid <= 1'b0;
      ev_proto_err <= 1'b0;
    end else begin
      fail_valid <= interrupted && ctx_ok && !ctx_lost;
      rollback_request <= interrupted && ctx_ok && !ctx_lost;
      activity_valid <= write_first && advance;
      ev_proto_err <= r4_valid && advance && (r4_first ? first_counted : ctx_counted);
    end
    fail_tag <= ctx_tag;
    rollback_request_slot <= ctx_slot;
    activity_slot <= r4_slot;
  end

  // write stream
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= r4_valid && advance && write_now;
    end
    wr_hi <= r4_beat[0];
    wr_data <= r4_data;
    if (r4_first) begin
      wr_lane <= r4_die[2:0];
      wr_addr <= {r4_die[4:3], buffer_pick, r4_beat[4:1]};
    end else begin
      wr_lane <= ctx_die[2:0];
      wr_addr <= {ctx_die[4:3], ctx_buf, r4_beat[4:1]};
    end
  end

  // finished sectors, data or pad
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= done_now || pad_take;
    end
    if (done_now) begin
      ev_is_pad <= 1'b0;
      ev_die <= ctx_die;
      ev_buf <= ctx_buf;
      ev_col <= ctx_col;
      ev_entry <= ctx_entry;
      ev_slot <= ctx_slot;
      ev_unit <= ctx_unit;
    end else begin
      ev_is_pad <= 1'b1;
      ev_die <= r4_die;
      ev_buf <= buffer_pick;
      ev_col <= r4_col;
      ev_entry <= die_entry[r4_die];
      ev_slot <= r4_slot;
      ev_unit <= r4_unit;
    end
  end

  // unit commands, program first, then a finished sector, then an abort
  assign prog_ok = die_live[prog_die] && !lane_reset[prog_die[2:0]];
  assign ev_ok = die_live[ev_die] && !lane_reset[ev_die[2:0]];
  assign send_prog = prog_pending && prog_ok;
  assign send_sector = !prog_pending && ev_valid && ev_ok;
  assign drop_sector = !prog_pending && ev_valid && !ev_ok;
  assign send_abort = !prog_pending && !ev_valid && abort_valid;
  assign abort_take = send_abort;

  // A unit in flight keeps its slot, so the zone is looked up only on the way out.
  assign uc_slot = prog_pending ? prog_slot : ev_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      uc_valid <= 1'b0;
      prog_pending <= 1'b0;
      ev_pad <= 1'b0;
    end else begin
      uc_valid <= send_prog || send_sector || send_abort;
      ev_pad <= send_sector && ev_is_pad;
      if (prog_pending) begin
        prog_pending <= 1'b0;
      end else if (send_sector && (sector_count == 6'd31)) begin
        prog_pending <= 1'b1;
      end
    end
    if (send_sector) begin
      prog_die <= ev_die;
      prog_entry <= ev_entry;
      prog_slot <= ev_slot;
      prog_unit <= ev_unit;
    end
    uc_pad <= 1'b0;
    uc_buf <= ev_buf;
    uc_col <= ev_col;
    if (prog_pending) begin
      uc_op <= UC_PROGRAM;
      uc_lane <= prog_die[2:0];
      uc_die <= prog_die[4:3];
      uc_entry <= prog_entry;
      uc_unit <= prog_unit;
    end else if (ev_valid) begin
      uc_op <= UC_SECTOR;
      uc_lane <= ev_die[2:0];
      uc_die <= ev_die[4:3];
      uc_entry <= ev_entry;
      uc_unit <= ev_unit;
      uc_pad <= ev_is_pad;
    end else begin
      uc_op <= UC_ABORT;
      uc_lane <= abort_die[2:0];
      uc_die <= abort_die[4:3];
      uc_entry <= abort_entry;
      uc_unit <= ev_unit;
    end
    uc_zone <= slot_zone[uc_slot];
  end

  // credits back from the lanes, and the dies given a new unit
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid <= '0;
      cleared_valid <= 1'b0;
    end else begin
      credit_valid <= sl_valid;
      cleared_valid <= alloc_valid;
    end
    cleared_die <= alloc_die;
    credit_die <= sl_die;
    credit_buf <= sl_buf;
  end

  // Buffers, claimed columns and finished sectors of each die. Every die row is written
  // whole under one enable.
  assign take_hot = 32'(take_buffer) << r4_die;
  assign clear_hot = 32'(cleared_valid) << cleared_die;
  assign send_hot = 32'(send_sector) << ev_die;
  assign column_claim = 32'd1 << r4_col;
  assign sector_count = sectors_done[ev_die];

  always_comb begin
    for (int d = 0; d < DIES; d++) begin
      buffer_taken[d] = {4{take_hot[d]}} & (4'd1 << buffer_pick);
      buffer_returned[d] = '0;
      if (credit_valid[d % LANES] && (credit_die[d % LANES] == 2'(d / LANES))) begin
        buffer_returned[d] = buffer_returned[d] | (4'd1 << credit_buf[d % LANES]);
      end
      if (release_old && (ctx_die == 5'(d))) begin
        buffer_returned[d] = buffer_returned[d] | (4'd1 << ctx_buf);
      end
      if (drop_sector && (ev_die == 5'(d))) begin
        buffer_returned[d] = buffer_returned[d] | (4'd1 << ev_buf);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DIES; d++) begin
      if (rst || lane_reset[d % LANES] || (|buffer_taken[d]) || (|buffer_returned[d])) begin
        buffer_free[d] <= (rst || lane_reset[d % LANES]) ? 4'hF : ((buffer_free[d] & ~buffer_taken[d]) | buffer_returned[d]);
      end
      if (take_hot[d] || clear_hot[d]) begin
        column_taken[d] <= clear_hot[d] ? '0 : (column_taken[d] | column_claim);
      end
      if (send_hot[d] || clear_hot[d]) begin
        sectors_done[d] <= clear_hot[d] ? '0 : (sector_count + 6'd1);
      end
    end
  end

  // pad job, one sector in flight at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      pad_job <= 1'b0;
      pad_wait <= 1'b0;
    end else begin
      if (pad_inject) begin
        pad_wait <= 1'b1;
      end else if (pad_result) begin
        pad_wait <= 1'b0;
      end
      if (pad_start) begin
        pad_job <= 1'b1;
        pad_job_slot <= pad_slot;
        pad_job_unit <= pad_unit;
        pad_job_col <= pad_col;
      end else if (pad_job && slot_rollback[pad_job_slot]) begin
        pad_job <= 1'b0;
      end else if (pad_job && pad_wait && pad_take) begin
        if (pad_job_col == 5'd31) begin
          pad_job <= 1'b0;
        end else begin
          pad_job_col <= pad_job_col + 5'd1;
        end
      end else if (pad_job && pad_wait && pad_skip) begin
        pad_job <= 1'b0;
      end
    end
  end

  assign pad_busy = pad_job || pad_wait;

endmodule
