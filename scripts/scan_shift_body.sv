    scan_in = '0;
  end

  bit sent [CHAINS][CYCLES];
  int cycle = 0;
  int checked = 0;
  int errors = 0;

  // the chain's bit leaves scan_out LENGTH cycles after it entered, inverted once per QN on its way
  always @(negedge shift_clock) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle >= LENGTH[chain]) begin
        if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
          errors++;
          if (errors <= 10)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     sent[chain][cycle - LENGTH[chain]] ^ INVERTS[chain]);
        end
        checked++;
      end
      sent[chain][cycle] = 1'($urandom);
      scan_in[chain] = sent[chain][cycle];
    end
    cycle++;
    if (cycle == CYCLES) begin
      $display("FIGURE scan_shift_bits_checked %0d", checked);
      if (errors)
        $error("scan shift: %0d of %0d bits wrong at scan_out", errors, checked);
      else
        $display("PASS  scan shift through %0d chains, %0d bits checked", CHAINS, checked);
      $finish;
    end
  end
