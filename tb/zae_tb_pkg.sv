// Testbench types, sector contents, CRC and the shared flash record
`timescale 1ns/1ps
package zae_tb_pkg;
  import zae_pkg::*;

  // flash timing, in lane cycles
  // At the full rate each die receives one unit per 8192 lane cycles, and at most one per
  // 4096 when one lane's four dies share that lane's whole rate. A program of 1024 lane
  // cycles (4.8 us) is inside both bounds, so cache program hides it in the workload.
  localparam int PROGRAM_CYCLES = 1024;
  localparam int DIE_RESET_CYCLES = 24;

  // sector header, beat 0
  localparam logic [31:0] SECTOR_MAGIC = 32'h5A414544;
  localparam int unsigned PAD_TAG = 32'hFFFF_FFFF;

  // flash record states
  localparam byte UNIT_PASSED = 1;
  localparam byte UNIT_FAILED = 2;
  localparam byte UNIT_CUT = 3;

  typedef logic [4095:0] sector_t;

  // error reporting
  int errors = 0;
  int error_prints = 0;

  function automatic void fail(string text);
    errors++;
    if (error_prints < 60) begin
      $display("[%0t] ERROR %s", $time, text);
      error_prints++;
    end
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // core cycle count, advanced by the top at every rising clk_core edge
  longint unsigned cycle = 0;

  // random numbers
  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned next_random(ref logic [63:0] state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix64(state) >> 32;
  endfunction

  // CRC-32C, reflected
  int unsigned crc_table [256];
  bit crc_table_ready = 0;

  function automatic void build_crc_table();
    for (int i = 0; i < 256; i++) begin
      logic [31:0] value;
      value = i;
      for (int k = 0; k < 8; k++)
        value = value[0] ? (value >> 1) ^ 32'h82F6_3B78 : value >> 1;
      crc_table[i] = value;
    end
    crc_table_ready = 1;
  endfunction

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    return (crc >> 8) ^ crc_table[(crc ^ data) & 8'hFF];
  endfunction

  function automatic logic [31:0] sector_crc(input sector_t sector);
    logic [31:0] crc;
    if (!crc_table_ready)
      build_crc_table();
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < 508; j++)
      crc = crc_step(crc, sector[8*j +: 8]);
    return ~crc;
  endfunction

  function automatic logic [31:0] string_crc(input string text);
    logic [31:0] crc;
    if (!crc_table_ready)
      build_crc_table();
    crc = 32'hFFFF_FFFF;
    for (int j = 0; j < text.len(); j++)
      crc = crc_step(crc, text[j]);
    return ~crc;
  endfunction

  // data sector: header in beat 0, the rest from a hash of the header, CRC at the end
  function automatic sector_t make_sector(input int unsigned serial, input int sector_index,
                                          input int zone, input int offset);
    sector_t sector;
    logic [63:0] key;
    key = {serial, 8'(sector_index), 8'(zone), 16'h5EC7};
    for (int w = 0; w < 64; w++)
      sector[64*w +: 64] = mix64(key ^ (64'(w) << 48));
    sector[31:0] = SECTOR_MAGIC;
    sector[63:32] = serial;
    sector[71:64] = 8'(sector_index);
    sector[79:72] = 8'(zone);
    sector[99:80] = 20'(offset);
    sector[4095:4064] = sector_crc(sector);
    return sector;
  endfunction

  function automatic sector_t make_pad();
    sector_t sector;
    sector = '0;
    sector[4095:4064] = PAD_CRC;
    return sector;
  endfunction

  function automatic int unsigned content_tag(input int unsigned serial, input int sector_index);
    return {serial[23:0], 8'(sector_index)};
  endfunction

  // channel keystream: PRBS31 (x^31 + x^28 + 1) from x[30:0] = {1, die, zone, unit, column};
  // bit j of beat b is x[31 + 128b + j]
  function automatic sector_t keystream_sector(input int position, input int zone, input int unit,
                                               input int column);
    logic [4095+31:0] x;
    x[30:0] = {1'b1, 2'(position), 8'(zone), 15'(unit), 5'(column)};
    for (int n = 31; n < 4096 + 31; n++)
      x[n] = x[n-28] ^ x[n-31];
    return x[4095+31:31];
  endfunction

  // keys
  function automatic longint unsigned lba_key(input int zone, input int offset);
    return {zone[7:0], offset[19:0]};
  endfunction

  function automatic longint unsigned unit_key(input int zone, input int unit);
    return {zone[7:0], unit[14:0]};
  endfunction

  function automatic longint unsigned die_unit_key(input int die, input int zone, input int unit);
    return {die[4:0], zone[7:0], unit[14:0]};
  endfunction

  function automatic longint unsigned die_sector_key(input int die, input int zone, input int unit,
                                                     input int column);
    return {die[4:0], zone[7:0], unit[14:0], column[4:0]};
  endfunction

  // flash record, written by the channel models, read by the completion checker
  int unsigned flash_sector [longint unsigned];
  byte flash_unit_state [longint unsigned];

  // fault injection, set by the tests and used by the channel models
  bit inject_program_fail [longint unsigned];
  longint unsigned status_release_cycle [longint unsigned];
  bit crc_corrupt [longint unsigned];
  int program_cycles = PROGRAM_CYCLES;

  // first pad sector of each zone seen on a channel, in core cycles
  longint unsigned first_pad_of_zone [int];

  // what the front end sent for each LBA, {serial, sector index}, for diagnosis
  logic [39:0] sent_sector [longint unsigned];

  // programs started on all channels
  int programs_started = 0;

  // core cycle at which the last beat of each data sector was accepted
  longint unsigned sector_complete_cycle [longint unsigned];

endpackage
