// Die sequencer. On clk_core it records each UC_SECTOR against its buffer, each
// UC_PROGRAM against its die and each UC_ABORT in a queue, and returns buffer credits.
// On clk_lane it picks complete sectors round-robin over the dies, fetches and sends
// them, puts die resets and programs between sectors, and turns die status and aborts
// into status messages. Every crossing flag is a pair of toggles, one written by each
// clock, and the lane samples the core-side toggles once per lane cycle so that its
// decisions see one consistent view of the tables.
module zae_lane_sequencer
  import zae_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_lane,
  input  logic                    core_reset,
  input  logic                    lane_reset,
  input  logic                    scan_en,

  input  logic                    uc_valid,
  input  logic [1:0]              uc_op,
  input  logic [ENTRY_W-1:0]      uc_entry,
  input  logic [1:0]              uc_die,
  input  logic [1:0]              uc_buf,
  input  logic [4:0]              uc_col,
  input  logic                    uc_pad,
  input  logic [ZONE_W-1:0]       uc_zone,
  input  logic [UNIT_W-1:0]       uc_unit,

  output logic                    sl_valid,
  output logic [1:0]              sl_die,
  output logic [1:0]              sl_buf,

  output logic                    ch_valid,
  input  logic                    ch_ready,
  output logic [1:0]              ch_op,
  output logic [1:0]              ch_die,
  output logic [4:0]              ch_col,
  output logic [ZONE_W-1:0]       ch_zone,
  output logic [UNIT_W-1:0]       ch_unit,
  output logic [BEAT_W-1:0]       ch_data,
  output logic                    ch_last,
  input  logic                    ch_st_valid,
  input  logic [1:0]              ch_st_die,
  input  logic [1:0]              ch_st_code,

  output logic                    fetch,
  output logic [7:0]              fetch_word_address,
  output logic [4:0]              fetch_tag,
  input  logic                    fetch_accept,
  input  logic                    word_valid,
  output logic                    half,
  output logic                    consume,
  input  logic [BEAT_W-1:0]       beat,
  input  logic                    taken,
  input  logic [4:0]              taken_tag,

  output logic                    crc_enable,
  output logic                    crc_first,
  input  logic                    crc_match,

  output logic                    scramble_enable,
  output logic                    scramble_first,
  output logic [30:0]             scramble_seed,
  input  logic [BEAT_W-1:0]       keystream,

  output logic [2:0]              message_valid,
  output logic [2:0][2:0]         message_code,
  output logic [2:0][ENTRY_W-1:0] message_entry,
  output logic [2:0][1:0]         message_die
);

  // clk_core side

  logic                    command_valid;
  logic [1:0]              command_op;
  logic [ENTRY_W-1:0]      command_entry;
  logic [1:0]              command_die;
  logic [1:0]              command_buffer;
  logic [4:0]              command_column;
  logic                    command_pad;
  logic [ZONE_W-1:0]       command_zone;
  logic [UNIT_W-1:0]       command_unit;
  logic                    sector_message;
  logic                    program_message;
  logic                    abort_message;
  logic [3:0]              command_slot;

  logic [15:0]             slot_posted;
  logic [15:0][4:0]        slot_column;
  logic [15:0]             slot_pad;
  logic [3:0][ENTRY_W-1:0] die_entry;
  logic [3:0][ZONE_W-1:0]  die_zone;
  logic [3:0][UNIT_W-1:0]  die_unit;
  logic [3:0]              program_posted;
  logic [4:0]              abort_write;
  logic [15:0][ENTRY_W-1:0] abort_entry;
  logic [15:0][1:0]        abort_die;

  logic [15:0]             credit_returned;
  logic [15:0]             credit_pending;
  logic [3:0]              credit_slot;

  // port registers
  always_ff @(posedge clk_core) begin
    command_valid <= uc_valid;
    command_op <= uc_op;
    command_entry <= uc_entry;
    command_die <= uc_die;
    command_buffer <= uc_buf;
    command_column <= uc_col;
    command_pad <= uc_pad;
    command_zone <= uc_zone;
    command_unit <= uc_unit;
  end

  // Commands taken while rst_n was low are dropped here, since reset was sampled with them.
  assign sector_message = command_valid && !core_reset && command_op == UC_SECTOR;
  assign program_message = command_valid && !core_reset && command_op == UC_PROGRAM;
  assign abort_message = command_valid && !core_reset && command_op == UC_ABORT;
  assign command_slot = {command_die, command_buffer};

  // buffer, die and abort tables
  //
  // Entry, zone and unit are kept per die, not per buffer, because a die loads one unit
  // at a time: its next unit's sectors come only after the lane has sent ST_PROG_STARTED,
  // ST_CRC_FAIL or ST_ABORT_DONE for the current one. The abort queue holds 16 because
  // a die has at most four unfinished entries as seen from the top (loading, programming
  // and two with a final status on its way back), and the lane takes one per lane cycle.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot_posted <= '0;
      program_posted <= '0;
      abort_write <= '0;
    end else begin
      if (sector_message) begin
        slot_posted[command_slot] <= !slot_posted[command_slot];
      end
      if (program_message) begin
        program_posted[command_die] <= !program_posted[command_die];
      end
      if (abort_message) begin
        abort_write <= abort_write + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (sector_message) begin
      slot_column[command_slot] <= command_column;
      slot_pad[command_slot] <= command_pad;
    end
    if (sector_message || program_message) begin
      die_entry[command_die] <= command_entry;
      die_zone[command_die] <= command_zone;
      die_unit[command_die] <= command_unit;
    end
    if (abort_message) begin
      abort_entry[abort_write[3:0]] <= command_entry;
      abort_die[abort_write[3:0]] <= command_die;
    end
  end

  // credit return
  logic [15:0] slot_done;

  assign credit_pending = slot_done ^ credit_returned;

  always_comb begin
    credit_slot = '0;
    for (int s = 15; s >= 0; s--) begin
      if (credit_pending[s]) begin
        credit_slot = 4'(s);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      credit_returned <= '0;
      sl_valid <= 1'b0;
      sl_die <= '0;
      sl_buf <= '0;
    end else begin
      sl_valid <= |credit_pending;
      if (|credit_pending) begin
        credit_returned[credit_slot] <= !credit_returned[credit_slot];
        sl_die <= credit_slot[3:2];
        sl_buf <= credit_slot[1:0];
      end
    end
  end

  // clk_lane side

  logic [15:0]             slot_seen;
  logic [15:0]             pad_seen;
  logic [15:0]             slot_taken;
  logic [15:0]             slot_busy;
  logic [3:0]              program_seen;
  logic [3:0]              program_done;
  logic [4:0]              abort_seen;
  logic [4:0]              abort_read;

  logic                    status_valid;
  logic [1:0]              status_die;
  logic [1:0]              status_code;

  logic [3:0]              reset_pending;
  logic [3:0]              reset_wait;
  logic [3:0]              program_busy;
  logic [3:0]              program_aborted;
  logic [3:0][ENTRY_W-1:0] program_entry;
  logic [3:0]              crc_failed;
  logic [1:0]              last_die;

  logic                    current_valid;
  logic [1:0]              current_die;
  logic [1:0]              current_buffer;
  logic [4:0]              current_column;
  logic                    current_pad;
  logic [ZONE_W-1:0]       current_zone;
  logic [UNIT_W-1:0]       current_unit;
  logic                    current_drop;
  logic                    current_cancelled;
  logic [4:0]              current_beat;
  logic [4:0]              current_fetched;

  logic                    upcoming_valid;
  logic [1:0]              upcoming_die;
  logic [1:0]              upcoming_buffer;
  logic [4:0]              upcoming_column;
  logic                    upcoming_pad;
  logic [ZONE_W-1:0]       upcoming_zone;
  logic [UNIT_W-1:0]       upcoming_unit;
  logic                    upcoming_drop;
  logic [4:0]              upcoming_fetched;

  // channel status register
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= ch_st_valid;
    end
  end

  always_ff @(posedge clk_lane) begin
    status_die <= ch_st_die;
    status_code <= ch_st_code;
  end

  // Core-side toggles are sampled here and the slot, die and abort tables are read only
  // as data behind them, which keeps the core-to-lane paths short. Every enable on this
  // side is made from clk_lane registers alone, so the pad flags, which steer the slot
  // and credit enables, are sampled with the toggles that they were written with.
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      slot_seen <= '0;
      program_seen <= '0;
      abort_seen <= '0;
    end else begin
      slot_seen <= slot_posted;
      program_seen <= program_posted;
      abort_seen <= abort_write;
    end
  end

  always_ff @(posedge clk_lane) begin
    pad_seen <= slot_pad;
  end

  assign slot_busy = slot_seen ^ slot_done;

  // abort queue head
  logic                    abort_waiting;
  logic                    abort_take;
  logic                    abort_head_valid;
  logic [ENTRY_W-1:0]      abort_head_entry;
  logic [1:0]              abort_head_die;
  logic                    abort_head_loading;
  logic                    abort_go;
  logic                    abort_hits_program;
  logic                    abort_hits_loading;
  logic                    abort_drop;

  assign abort_waiting = abort_seen != abort_read;
  assign abort_take = abort_waiting && (!abort_head_valid || abort_go);

  // The loading match is redone every cycle from the same core state as the slot
  // snapshot, so a drop can never release the sectors of the die's next unit.
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      abort_head_valid <= 1'b0;
    end else if (abort_take) begin
      abort_head_valid <= 1'b1;
    end else if (abort_go) begin
      abort_head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (abort_take) begin
      abort_head_entry <= abort_entry[abort_read[3:0]];
      abort_head_die <= abort_die[abort_read[3:0]];
      abort_head_loading <= die_entry[abort_die[abort_read[3:0]]] == abort_entry[abort_read[3:0]];
    end else begin
      abort_head_loading <= die_entry[abort_head_die] == abort_head_entry;
    end
  end

  // Hold the abort for a cycle when its die reports status now, so that the status and
  // the abort never decide the same entry's last message in one cycle.
  assign abort_go = abort_head_valid && !(status_valid && status_die == abort_head_die);
  assign abort_hits_program = program_busy[abort_head_die] && program_entry[abort_head_die] == abort_head_entry;
  assign abort_hits_loading = !abort_hits_program && abort_head_loading;
  assign abort_drop = abort_go && abort_hits_loading;

  // current sector beats
  logic                    current_drop_now;
  logic                    data_ready;
  logic                    current_running;
  logic                    skid_valid;
  logic                    boundary;
  logic                    send_reset;
  logic [1:0]              reset_die;
  logic                    send_first;
  logic                    send_beat;
  logic                    silent_beat;
  logic                    beat_step;
  logic                    drop_finish;
  logic                    current_finish;
  logic                    current_free;
  logic [BEAT_W-1:0]       plain_beat;

  assign current_drop_now = current_drop || (current_beat == 5'd0 && crc_failed[current_die]);
  assign data_ready = current_pad || word_valid;
  assign current_running = current_valid && current_beat != 5'd0 && !current_drop_now;
  assign boundary = !skid_valid && !current_running;

  always_comb begin
    reset_die = '0;
    for (int d = 3; d >= 0; d--) begin
      if (reset_pending[d]) begin
        reset_die = 2'(d);
      end
    end
  end

  // We hold the die resets back for 72 lane cycles after reset, because the answer to a die
  // reset taken before the lane reset can still arrive and must not pass for the answer to
  // the new one. The channel controller must answer a die reset within 64 lane cycles of
  // taking it. Channel status is ignored meanwhile, since every die has its reset pending.
  localparam int QUIET_CYCLES = 72;

  logic [6:0]              quiet_count;
  logic                    quiet_done;

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      quiet_count <= '0;
      quiet_done <= 1'b0;
    end else if (!quiet_done) begin
      quiet_count <= quiet_count + 7'd1;
      quiet_done <= quiet_count == 7'(QUIET_CYCLES - 1);
    end
  end

  assign send_reset = boundary && |reset_pending && quiet_done;

  // program consumption, one die per cycle
  logic [3:0]              program_pending;
  logic [3:0]              die_holds;
  logic [3:0]              program_ready;
  logic                    program_go;
  logic [1:0]              program_die;
  logic                    issue_program;
  logic                    report_crc;
  logic                    program_channel_free;

  assign program_pending = program_seen ^ program_done;
  assign program_channel_free = boundary && !(|reset_pending);

  // No program starts while an abort is on its way in, so an abort never races the
  // program of its own entry. Aborts are rare and take two lane cycles.
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      die_holds[d] = |slot_busy[4*d +: 4];
      die_holds[d] = die_holds[d] || (current_valid && current_die == 2'(d));
      die_holds[d] = die_holds[d] || (upcoming_valid && upcoming_die == 2'(d));
      program_ready[d] = program_pending[d] && !die_holds[d];
      program_ready[d] = program_ready[d] && !abort_waiting && !abort_head_valid;
      program_ready[d] = program_ready[d] && (crc_failed[d] || (!program_busy[d] && program_channel_free));
    end
  end

  always_comb begin
    program_die = '0;
    for (int d = 3; d >= 0; d--) begin
      if (program_ready[d]) begin
        program_die = 2'(d);
      end
    end
  end

  assign program_go = |program_ready;
  assign report_crc = program_go && crc_failed[program_die];
  assign issue_program = program_go && !crc_failed[program_die];

  // sector beats go after die resets and programs at a sector boundary
  assign send_first = program_channel_free && !issue_program && current_valid && current_beat == 5'd0 && !current_drop_now && data_ready;
  assign send_beat = send_first || (!skid_valid && current_running && data_ready);
  assign silent_beat = current_valid && current_drop_now && data_ready;
  assign beat_step = send_beat || silent_beat;

  // A dropped sector with nothing fetched yet (or a pad) leaves at once; one that has
  // words in the gearbox drains them without sending.
  assign drop_finish = current_valid && current_drop_now && (current_pad || current_fetched == 5'd0);
  assign current_finish = (beat_step && current_beat == 5'd31) || drop_finish;
  assign current_free = !current_valid || current_finish;

  assign half = current_beat[0];
  assign consume = beat_step && !current_pad && current_beat[0];

  always_comb begin
    plain_beat = beat;
    if (current_pad) begin
      plain_beat = '0;
      if (current_beat == 5'd31) begin
        plain_beat[BEAT_W-1:BEAT_W-32] = PAD_CRC;
      end
    end
  end

  assign crc_enable = send_beat && !current_pad;
  assign crc_first = current_beat == 5'd0;
  assign scramble_enable = send_beat;
  assign scramble_first = current_beat == 5'd0;
  assign scramble_seed = {1'b1, current_die, current_zone, current_unit, current_column};

  // fetch order: the current sector, then the upcoming one
  logic                    fetch_current;
  logic                    fetch_upcoming;
  logic [1:0]              fetch_die;
  logic [1:0]              fetch_buffer;
  logic [3:0]              fetch_word;
  logic [4:0]              current_fetched_next;
  logic [4:0]              upcoming_fetched_next;

  assign fetch_current = current_valid && !current_pad && current_fetched != 5'd16 && !drop_finish;
  assign fetch_upcoming = !fetch_current && upcoming_valid && !upcoming_pad && upcoming_fetched != 5'd16;
  assign fetch = fetch_current || fetch_upcoming;
  assign fetch_die = fetch_current ? current_die : upcoming_die;
  assign fetch_buffer = fetch_current ? current_buffer : upcoming_buffer;
  assign fetch_word = fetch_current ? current_fetched[3:0] : upcoming_fetched[3:0];
  assign fetch_word_address = {fetch_die, fetch_buffer, fetch_word};
  assign fetch_tag = {fetch_word == 4'd15, fetch_die, fetch_buffer};
  assign current_fetched_next = current_fetched + {4'd0, fetch_accept && fetch_current};
  assign upcoming_fetched_next = upcoming_fetched + {4'd0, fetch_accept && fetch_upcoming};

  // sector selection, round-robin over the dies
  logic [15:0]             selectable;
  logic                    select_found;
  logic [1:0]              select_die;
  logic [1:0]              select_buffer;
  logic [3:0]              select_slot;
  logic [1:0]              die_index;
  logic                    select;
  logic                    select_pad;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      selectable[s] = slot_busy[s] && !slot_taken[s] && !crc_failed[s/4];
      selectable[s] = selectable[s] && !(abort_drop && abort_head_die == 2'(s/4));
    end
  end

  always_comb begin
    select_found = 1'b0;
    select_die = '0;
    die_index = '0;
    for (int offset = 1; offset <= 4; offset++) begin
      die_index = last_die + 2'(offset);
      if (!select_found && |selectable[4*die_index +: 4]) begin
        select_found = 1'b1;
        select_die = die_index;
      end
    end
  end

  always_comb begin
    select_buffer = '0;
    for (int b = 3; b >= 0; b--) begin
      if (selectable[{select_die, 2'(b)}]) begin
        select_buffer = 2'(b);
      end
    end
  end

  assign select_slot = {select_die, select_buffer};
  assign select = select_found && (current_free || !upcoming_valid);
  assign select_pad = pad_seen[select_slot];

  // buffer release
  logic [15:0]             release_slot;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      release_slot[s] = select && select_pad && select_slot == 4'(s);
      release_slot[s] = release_slot[s] || (taken && taken_tag[4] && taken_tag[3:0] == 4'(s));
      release_slot[s] = release_slot[s] || (drop_finish && !current_pad && {current_die, current_buffer} == 4'(s));
      release_slot[s] = release_slot[s] || (slot_busy[s] && !slot_taken[s] && crc_failed[s/4]);
      release_slot[s] = release_slot[s] || (slot_busy[s] && !slot_taken[s] && abort_drop && abort_head_die == 2'(s/4));
    end
  end

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      slot_done <= '0;
      slot_taken <= '0;
      last_die <= 2'd3;
    end else begin
      slot_done <= slot_done ^ release_slot;
      for (int s = 0; s < 16; s++) begin
        if (release_slot[s]) begin
          slot_taken[s] <= 1'b0;
        end
      end
      if (select && !select_pad) begin
        slot_taken[select_slot] <= 1'b1;
      end
      if (select) begin
        last_die <= select_die;
      end
    end
  end

  // sector records: current is being sent, upcoming is fetched behind it
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      current_valid <= 1'b0;
      upcoming_valid <= 1'b0;
    end else if (current_free) begin
      current_valid <= upcoming_valid || select;
      upcoming_valid <= upcoming_valid && select;
    end else begin
      upcoming_valid <= upcoming_valid || select;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (current_free) begin
      if (upcoming_valid) begin
        current_die <= upcoming_die;
        current_buffer <= upcoming_buffer;
        current_column <= upcoming_column;
        current_pad <= upcoming_pad;
        current_zone <= upcoming_zone;
        current_unit <= upcoming_unit;
        current_drop <= upcoming_drop || (abort_drop && upcoming_die == abort_head_die);
        current_fetched <= upcoming_fetched_next;
      end else begin
        current_die <= select_die;
        current_buffer <= select_buffer;
        current_column <= slot_column[select_slot];
        current_pad <= select_pad;
        current_zone <= die_zone[select_die];
        current_unit <= die_unit[select_die];
        current_drop <= 1'b0;
        current_fetched <= '0;
      end
      current_beat <= '0;
      current_cancelled <= 1'b0;
    end else begin
      current_drop <= current_drop_now || (abort_drop && current_beat == 5'd0 && !send_first && current_die == abort_head_die);
      current_cancelled <= current_cancelled || (abort_drop && current_die == abort_head_die);
      current_fetched <= current_fetched_next;
      if (beat_step) begin
        current_beat <= current_beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    if (select && (upcoming_valid || !current_free)) begin
      upcoming_die <= select_die;
      upcoming_buffer <= select_buffer;
      upcoming_column <= slot_column[select_slot];
      upcoming_pad <= select_pad;
      upcoming_zone <= die_zone[select_die];
      upcoming_unit <= die_unit[select_die];
      upcoming_drop <= 1'b0;
      upcoming_fetched <= '0;
    end else begin
      upcoming_drop <= upcoming_drop || (abort_drop && upcoming_die == abort_head_die);
      upcoming_fetched <= upcoming_fetched_next;
    end
  end

  // channel status decode
  logic                    status_reset_done;
  logic                    status_program;

  assign status_reset_done = status_valid && reset_wait[status_die] && status_code == CHS_RESET_DONE;
  assign status_program = status_valid && !reset_pending[status_die] && !reset_wait[status_die] && program_busy[status_die] && (status_code == CHS_PASS || status_code == CHS_FAIL);

  // die state
  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      reset_pending <= '1;
      reset_wait <= '0;
      program_busy <= '0;
      program_aborted <= '0;
      program_done <= '0;
      crc_failed <= '0;
      abort_read <= '0;
    end else begin
      if (send_reset) begin
        reset_pending[reset_die] <= 1'b0;
        reset_wait[reset_die] <= 1'b1;
      end
      if (status_reset_done) begin
        reset_wait[status_die] <= 1'b0;
      end
      if (status_program) begin
        program_busy[status_die] <= 1'b0;
      end
      if (issue_program) begin
        program_busy[program_die] <= 1'b1;
        program_aborted[program_die] <= 1'b0;
      end
      if (program_go) begin
        program_done[program_die] <= !program_done[program_die];
      end
      if (abort_take) begin
        abort_read <= abort_read + 5'd1;
      end
      if (abort_go && abort_hits_program) begin
        program_aborted[abort_head_die] <= 1'b1;
      end
      if (abort_drop && program_pending[abort_head_die]) begin
        program_done[abort_head_die] <= !program_done[abort_head_die];
      end
      // A sector already on the channel when its unit is aborted is sent whole, and its
      // CRC must not fail the die's next unit.
      if (send_beat && !current_pad && !current_cancelled && current_beat == 5'd31 && !crc_match) begin
        crc_failed[current_die] <= 1'b1;
      end
      if (report_crc) begin
        crc_failed[program_die] <= 1'b0;
      end
      if (abort_drop) begin
        crc_failed[abort_head_die] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_lane) begin
    if (issue_program) begin
      program_entry[program_die] <= die_entry[program_die];
    end
  end

  // status messages: channel status, program, abort
  always_comb begin
    message_valid[0] = status_reset_done || status_program;
    message_die[0] = status_die;
    message_entry[0] = status_reset_done ? '0 : program_entry[status_die];
    if (status_reset_done) begin
      message_code[0] = ST_DIE_READY;
    end else if (program_aborted[status_die]) begin
      message_code[0] = ST_ABORT_DONE;
    end else if (status_code == CHS_PASS) begin
      message_code[0] = ST_PASS;
    end else begin
      message_code[0] = ST_FAIL;
    end

    message_valid[1] = program_go;
    message_die[1] = program_die;
    message_entry[1] = die_entry[program_die];
    message_code[1] = report_crc ? ST_CRC_FAIL : ST_PROG_STARTED;

    message_valid[2] = abort_go && !abort_hits_program;
    message_die[2] = abort_head_die;
    message_entry[2] = abort_head_entry;
    message_code[2] = ST_ABORT_DONE;
  end

  // channel offer
  logic              offer_valid;
  logic [1:0]        offer_op;
  logic [1:0]        offer_die;
  logic [4:0]        offer_column;
  logic [ZONE_W-1:0] offer_zone;
  logic [UNIT_W-1:0] offer_unit;
  logic              offer_last;
  logic [BEAT_W-1:0] offer_data;

  assign offer_valid = send_beat || send_reset || issue_program;
  assign offer_data = plain_beat ^ keystream;

  always_comb begin
    offer_op = CH_DATA;
    offer_die = current_die;
    offer_column = current_column;
    offer_zone = current_zone;
    offer_unit = current_unit;
    offer_last = current_beat == 5'd31;
    if (send_reset) begin
      offer_op = CH_DIE_RESET;
      offer_die = reset_die;
      offer_column = '0;
      offer_zone = '0;
      offer_unit = '0;
      offer_last = 1'b1;
    end else if (issue_program) begin
      offer_op = CH_PROGRAM;
      offer_die = program_die;
      offer_column = '0;
      offer_zone = die_zone[program_die];
      offer_unit = die_unit[program_die];
      offer_last = 1'b1;
    end
  end

  // Channel port with a skid register. Everything above sees only skid_valid, so
  // ch_ready drives nothing but the load enables of the output and skid registers.
  logic              output_load;
  logic              skid_load;
  logic              skid_clk;
  logic [1:0]        skid_op;
  logic [1:0]        skid_die;
  logic [4:0]        skid_column;
  logic [ZONE_W-1:0] skid_zone;
  logic [UNIT_W-1:0] skid_unit;
  logic              skid_last;
  logic [BEAT_W-1:0] skid_data;

  assign output_load = !ch_valid || ch_ready;
  assign skid_load = offer_valid && !output_load;

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= !output_load && (skid_valid || offer_valid);
    end
  end

  zae_clock_gate u_skid_gate (
    .clk         (clk_lane),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_op <= offer_op;
    skid_die <= offer_die;
    skid_column <= offer_column;
    skid_zone <= offer_zone;
    skid_unit <= offer_unit;
    skid_last <= offer_last;
    skid_data <= offer_data;
  end

  always_ff @(posedge clk_lane) begin
    if (lane_reset) begin
      ch_valid <= 1'b0;
      ch_op <= '0;
      ch_die <= '0;
      ch_col <= '0;
      ch_zone <= '0;
      ch_unit <= '0;
      ch_last <= 1'b0;
    end else if (output_load) begin
      ch_valid <= skid_valid || offer_valid;
      ch_op <= skid_valid ? skid_op : offer_op;
      ch_die <= skid_valid ? skid_die : offer_die;
      ch_col <= skid_valid ? skid_column : offer_column;
      ch_zone <= skid_valid ? skid_zone : offer_zone;
      ch_unit <= skid_valid ? skid_unit : offer_unit;
      ch_last <= skid_valid ? skid_last : offer_last;
    end
  end

  always_ff @(posedge clk_lane) begin
    if (output_load) begin
      ch_data <= skid_valid ? skid_data : offer_data;
    end
  end

endmodule
