// The allocator's credit check against its definition: for every granted and spent register value and
// the needs that a grant can take (the words of a packet, 1 to 33, and the bound beside a charge, 34 to
// 66, with 0 and the edges of the seven bits), covers() holds exactly when avail, the difference in ten
// bits signed, is at least the need.
module tl_avail_tb;
  import tl_avail_pkg::covers;

  localparam int NEEDS [13] = '{0, 1, 2, 32, 33, 34, 63, 64, 65, 66, 96, 126, 127};

  initial begin
    int errors;
    int checked;
    errors = 0;
    checked = 0;
    foreach (NEEDS[k]) begin
      for (int granted = 0; granted < 1024; granted++) begin
        for (int spent = 0; spent < 1024; spent++) begin
          logic [9:0] difference;
          int         avail;
          bit         expected;
          bit         seen;
          difference = 10'(granted) - 10'(spent);
          avail = int'($signed(difference));
          expected = avail >= NEEDS[k];
          seen = covers(10'(granted), 10'(spent), 7'(NEEDS[k]));
          checked++;
          if (seen !== expected) begin
            errors++;
            if (errors <= 10)
              $error("covers check: granted %0d, spent %0d, need %0d: %b, avail %0d", granted, spent, NEEDS[k], seen,
                     avail);
          end
        end
      end
    end
    $display("FIGURE cases checked %0d", checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $fatal(1, "BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
