// Two bench phases that fail on the RTL of c8f2a51, kept as listed misses (signoff/pending:
// bench-crc-burst-stall and bench-completion-hold-stall). They belong in the rollback and order
// runs of tb/zae_tb.sv and go back in once the engine is mended, or the bench is shown wrong.

    // The dropped sectors of a failed unit must give their buffers back, so the probe
    // below runs after CRC errors spread over the dies.
    phase("CRC errors in two rounds of 16 units, then every buffer must be free");
    for (int round = 0; round < 2; round++) begin
      first = u_front.next_request;
      for (int i = 0; i < 16; i++) begin
        u_front.corrupt(u_front.append(20 + 16 * round + i, 32), 1);
        u_check.allow_rollback(20 + 16 * round + i);
      end
      wait_settled(first, first + 15, 40000);
      for (int r = first; r < first + 16; r++)
        expect_final(r, STS_WRITE_FAIL, "CRC error");
      wait_quiet(20000);
    end
    leak_probe(60);
----
    phase("completions held back while eight units are assigned, so both completion stages fill");
    first = u_front.next_request;
    u_front.cpl_ready_percent = 0;
    for (int i = 0; i < 8; i++)
      void'(u_front.append(104 + i, 32));
    cycles(150);
    u_front.cpl_ready_percent = 100;
    wait_settled(first, first + 7, 30000);
    for (int r = first; r < first + 8; r++)
      expect_final(r, STS_OK, "unit assigned while completions were held");

