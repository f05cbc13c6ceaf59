// Seaward-ZAE lane partition: bank, gearbox, CRC check, scrambler, die sequencer and
// status queue for one flash channel. The bank side runs on clk_core and the channel
// side on clk_lane; the two meet only at registers of the bank, gearbox, sequencer and
// status queue.
module zae_lane
  import zae_pkg::*;
(
  input  logic               clk_core,
  input  logic               clk_lane,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [3:0]         scan_in,
  output logic [3:0]         scan_out,

  input  logic               bk_valid,
  input  logic               bk_hi,
  input  logic [7:0]         bk_addr,
  input  logic [BEAT_W-1:0]  bk_data,

  input  logic               uc_valid,
  input  logic [1:0]         uc_op,
  input  logic [ENTRY_W-1:0] uc_entry,
  input  logic [1:0]         uc_die,
  input  logic [1:0]         uc_buf,
  input  logic [4:0]         uc_col,
  input  logic               uc_pad,
  input  logic [ZONE_W-1:0]  uc_zone,
  input  logic [UNIT_W-1:0]  uc_unit,

  output logic               sl_valid,
  output logic [1:0]         sl_die,
  output logic [1:0]         sl_buf,

  output logic               st_valid,
  output logic [2:0]         st_code,
  output logic [ENTRY_W-1:0] st_entry,
  output logic [1:0]         st_die,
  output logic               lr_active,

  output logic               ch_valid,
  input  logic               ch_ready,
  output logic [1:0]         ch_op,
  output logic [1:0]         ch_die,
  output logic [4:0]         ch_col,
  output logic [ZONE_W-1:0]  ch_zone,
  output logic [UNIT_W-1:0]  ch_unit,
  output logic [BEAT_W-1:0]  ch_data,
  output logic               ch_last,
  input  logic               ch_st_valid,
  input  logic [1:0]         ch_st_die,
  input  logic [1:0]         ch_st_code
);

  // Scan chains are stitched in layout.
  assign scan_out = '0;

  // resets
  logic core_active;
  logic lane_active;
  logic core_reset;
  logic lane_reset;

  always_ff @(posedge clk_core) begin
    core_active <= rst_n;
  end

  always_ff @(posedge clk_lane) begin
    lane_active <= core_active;
  end

  // The clk_lane side also takes core_active straight from its clk_core register (a timed
  // core-to-lane path), so the first lane edge after the clk_core side entered reset is a
  // reset edge. Through lane_active alone the lane would run one more lane cycle and could
  // start a transfer after lr_active has gone high.
  assign core_reset = !core_active;
  assign lane_reset = !lane_active || !core_active;

  // bank and gearbox
  logic              fetch_toggle;
  logic [7:0]        fetch_address;
  logic              read_toggle;
  logic [WORD_W-1:0] read_word;
  logic              fetch;
  logic [7:0]        fetch_word_address;
  logic [4:0]        fetch_tag;
  logic              fetch_accept;
  logic              word_valid;
  logic              half;
  logic              consume;
  logic [BEAT_W-1:0] beat;
  logic              taken;
  logic [4:0]        taken_tag;

  zae_lane_bank u_bank (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .bk_valid      (bk_valid),
    .bk_hi         (bk_hi),
    .bk_addr       (bk_addr),
    .bk_data       (bk_data),
    .fetch_toggle  (fetch_toggle),
    .fetch_address (fetch_address),
    .read_toggle   (read_toggle),
    .read_word     (read_word)
  );

  zae_lane_gearbox u_gearbox (
    .clk                (clk_lane),
    .reset              (lane_reset),
    .scan_en            (scan_en),
    .fetch              (fetch),
    .fetch_word_address (fetch_word_address),
    .fetch_tag          (fetch_tag),
    .fetch_accept       (fetch_accept),
    .word_valid         (word_valid),
    .half               (half),
    .consume            (consume),
    .beat               (beat),
    .taken              (taken),
    .taken_tag          (taken_tag),
    .fetch_toggle       (fetch_toggle),
    .fetch_address      (fetch_address),
    .read_toggle        (read_toggle),
    .read_word          (read_word)
  );

  // CRC check and scrambler
  logic              crc_enable;
  logic              crc_first;
  logic              crc_match;
  logic              scramble_enable;
  logic              scramble_first;
  logic [30:0]       scramble_seed;
  logic [BEAT_W-1:0] keystream;

  zae_lane_crc u_crc (
    .clk    (clk_lane),
    .enable (crc_enable),
    .first  (crc_first),
    .data   (beat),
    .match  (crc_match)
  );

  zae_lane_scrambler u_scrambler (
    .clk       (clk_lane),
    .enable    (scramble_enable),
    .first     (scramble_first),
    .seed      (scramble_seed),
    .keystream (keystream)
  );

  // die sequencer and status queue
  logic [2:0]              message_valid;
  logic [2:0][2:0]         message_code;
  logic [2:0][ENTRY_W-1:0] message_entry;
  logic [2:0][1:0]         message_die;

  zae_lane_sequencer u_sequencer (
    .clk_core           (clk_core),
    .clk_lane           (clk_lane),
    .core_reset         (core_reset),
    .lane_reset         (lane_reset),
    .scan_en            (scan_en),
    .uc_valid           (uc_valid),
    .uc_op              (uc_op),
    .uc_entry           (uc_entry),
    .uc_die             (uc_die),
    .uc_buf             (uc_buf),
    .uc_col             (uc_col),
    .uc_pad             (uc_pad),
    .uc_zone            (uc_zone),
    .uc_unit            (uc_unit),
    .sl_valid           (sl_valid),
    .sl_die             (sl_die),
    .sl_buf             (sl_buf),
    .ch_valid           (ch_valid),
    .ch_ready           (ch_ready),
    .ch_op              (ch_op),
    .ch_die             (ch_die),
    .ch_col             (ch_col),
    .ch_zone            (ch_zone),
    .ch_unit            (ch_unit),
    .ch_data            (ch_data),
    .ch_last            (ch_last),
    .ch_st_valid        (ch_st_valid),
    .ch_st_die          (ch_st_die),
    .ch_st_code         (ch_st_code),
    .fetch              (fetch),
    .fetch_word_address (fetch_word_address),
    .fetch_tag          (fetch_tag),
    .fetch_accept       (fetch_accept),
    .word_valid         (word_valid),
    .half               (half),
    .consume            (consume),
    .beat               (beat),
    .taken              (taken),
    .taken_tag          (taken_tag),
    .crc_enable         (crc_enable),
    .crc_first          (crc_first),
    .crc_match          (crc_match),
    .scramble_enable    (scramble_enable),
    .scramble_first     (scramble_first),
    .scramble_seed      (scramble_seed),
    .keystream          (keystream),
    .message_valid      (message_valid),
    .message_code       (message_code),
    .message_entry      (message_entry),
    .message_die        (message_die)
  );

  zae_lane_status u_status (
    .clk_core      (clk_core),
    .clk_lane      (clk_lane),
    .core_reset    (core_reset),
    .lane_reset    (lane_reset),
    .message_valid (message_valid),
    .message_code  (message_code),
    .message_entry (message_entry),
    .message_die   (message_die),
    .st_valid      (st_valid),
    .st_code       (st_code),
    .st_entry      (st_entry),
    .st_die        (st_die),
    .lr_active     (lr_active)
  );

endmodule
