// Status-to-write-pointer bound, bound into zae_top for RTL simulation only
`timescale 1ns/1ps
module zae_latency_check
  import zae_pkg::*;
  import zae_tb_pkg::*;
#(
  parameter int SB_DEPTH = 64,
  parameter int CYCLES = 6
) (
  input logic                                  clk,
  input logic                                  reset,
  input logic [7:0]                            lane_st_valid,
  input logic [7:0][2:0]                       lane_st_code,
  input logic [7:0][6:0]                       lane_st_entry,
  input logic [7:0]                            lane_lr_active,
  input logic [7:0]                            lane_reset,
  input logic [SB_DEPTH-1:0]                   e_valid,
  input logic [SB_DEPTH-1:0]                   e_final,
  input logic [SB_DEPTH-1:0]                   e_retired,
  input logic [SB_DEPTH-1:0]                   e_cancel,
  input logic [SB_DEPTH-1:0][$clog2(SB_DEPTH):0] e_rank,
  input logic [SB_DEPTH-1:0][3:0]              e_slot,
  input logic [15:0][19:0]                     slot_wp,
  input logic [15:0]                           slot_rollback,
  input logic [15:0]                           fail_any
);

  typedef struct {
    int          lane;
    int          entry;
    int          slot;
    logic [19:0] pointer;
    longint unsigned seen;
    int          age;
  } watch_t;

  watch_t watches [$];
  int checked = 0;
  int excused = 0;
  int latest = 0;

  // Values read at a rising edge are those of the cycle before it. A status read at edge 1
  // was at the pins in cycle 0, and the pointer must read as moved at edge 6, in cycle 5,
  // so it must take its new value at edge 5 at the latest.
  always @(posedge clk) begin
    watch_t kept [$];

    kept.delete();
    foreach (watches[i]) begin
      watch_t watch;
      watch = watches[i];
      watch.age++;
      if (reset || lane_lr_active[watch.lane] || (watch.age <= 3 && lane_reset[watch.lane]) ||
          slot_rollback[watch.slot] || fail_any[watch.slot]) begin
        excused++;
      end else if (slot_wp[watch.slot] != watch.pointer) begin
        checked++;
        if (watch.age > latest)
          latest = watch.age;
      end else if (watch.age >= CYCLES - 1) begin
        fail($sformatf("lane %0d passed entry %0d at the head of slot %0d in cycle %0d, and the write pointer still reads %0d in cycle %0d",
                       watch.lane, watch.entry, watch.slot, watch.seen, watch.pointer, watch.seen + 64'(watch.age)));
      end else begin
        kept.push_back(watch);
      end
    end
    watches = kept;

    // pass of a zone's head at the lane pins
    if (!reset)
      for (int lane = 0; lane < 8; lane++) begin
        int entry;
        entry = int'(lane_st_entry[lane]);
        if (lane_st_valid[lane] && lane_st_code[lane] == ST_PASS && !lane_lr_active[lane] && !lane_reset[lane] &&
            entry < SB_DEPTH && e_valid[entry] && !e_final[entry] && !e_retired[entry] && !e_cancel[entry] &&
            e_rank[entry] == '0) begin
          watch_t watch;
          watch.lane = lane;
          watch.entry = entry;
          watch.slot = int'(e_slot[entry]);
          watch.pointer = slot_wp[watch.slot];
          watch.seen = cycle;
          watch.age = 0;
          watches.push_back(watch);
        end
      end
  end

  final
    $display("LATENCY %0d head passes moved the write pointer within %0d cycles (latest in cycle %0d), %0d excused by a rollback or reset",
             checked, CYCLES, latest, excused);

endmodule

bind zae_top zae_latency_check #(.SB_DEPTH(SB_DEPTH)) u_latency_check (
  .clk           (clk_root),
  .reset         (core_reset),
  .lane_st_valid (lane_st_valid),
  .lane_st_code  (lane_st_code),
  .lane_st_entry (lane_st_entry),
  .lane_lr_active(lane_lr_active),
  .lane_reset    (u_engine.u_scoreboard.lane_reset),
  .e_valid       (u_engine.u_scoreboard.e_valid),
  .e_final       (u_engine.u_scoreboard.e_final),
  .e_retired     (u_engine.u_scoreboard.e_retired),
  .e_cancel      (u_engine.u_scoreboard.e_cancel),
  .e_rank        (u_engine.u_scoreboard.e_rank),
  .e_slot        (u_engine.u_scoreboard.e_slot),
  .slot_wp       (u_engine.u_scoreboard.slot_wp),
  .slot_rollback (u_engine.u_scoreboard.slot_rollback),
  .fail_any      (u_engine.u_scoreboard.fail_any)
);
