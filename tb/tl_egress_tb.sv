module tl_egress_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import tl_pkg::PATHS;
  import tl_pkg::MAX_PAYLOAD;
  import tl_pkg::TX_DEPTH;
  import tl_pkg::TYPE_DATA;
  import tl_pkg::TYPE_SYNC;
  import tl_pkg::word_type;
  import tl_pkg::word_hop;
  import tl_pkg::word_length;
  import tl_pkg::word_total;
  import tl_pkg::make_header;

  localparam int SWEEP_CYCLES = 32;
  localparam int WINDOW = 512;
  localparam int MAX_REPORTS = 20;
  localparam int SETTLE_CYCLES = 4;
  localparam int SWEEP_WINDOW = 2;
  localparam int OFFSET_LIMIT = 3;
  localparam int SYNC_CYCLE_LIMIT = 1000;
  localparam int PACE_CYCLES = 256;
  localparam int BOUND_MARGINS [5] = '{0, 1, 16, 31, 32};

  // clk_core at 1.0625 GHz
  logic clk = 1'b0;
  always begin
    #470 clk = 1'b1;
    #471 clk = 1'b0;
  end

  logic        rst_n = 1'b0;
  logic [4:0]  avail_hop = '0;
  logic [9:0]  avail_granted;
  logic [9:0]  avail_spent;
  logic        charge = 1'b0;
  logic [4:0]  charge_hop = '0;
  logic [5:0]  charge_words = '0;
  logic        link_credit_valid = 1'b0;
  logic [10:0] link_credit_hop = '0;
  logic [11:0] link_credit_total = '0;
  logic        in_ready;
  logic        room;
  logic        credit_taken;
  logic        tx_valid;
  logic        tx_first;
  logic        tx_ctrl;
  logic [63:0] tx_data;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_last = 1'b0;
  logic [1:0]  lanes_ready = '0;
  logic [1:0]  lane_credit = '0;

  // the transmit side stays idle with no lane ready, so no word and no credit sync leaves, except in
  // the sync phase
  tl_egress dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_enable       (1'b0),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_last           (in_last),
    .in_abort          (1'b0),
    .in_ready          (in_ready),
    .room              (room),
    .avail_hop         (avail_hop),
    .avail_granted     (avail_granted),
    .avail_spent       (avail_spent),
    .charge            (charge),
    .charge_hop        (charge_hop),
    .charge_words      (charge_words),
    .link_credit_valid (link_credit_valid),
    .link_credit_hop   (link_credit_hop),
    .link_credit_total (link_credit_total),
    .credit_valid      (1'b0),
    .credit_hop        (11'd0),
    .credit_total      (12'd0),
    .credit_taken      (credit_taken),
    .tx_valid          (tx_valid),
    .tx_first          (tx_first),
    .tx_ctrl           (tx_ctrl),
    .tx_data           (tx_data),
    .tx_credit         (lane_credit),
    .tx_ready          (lanes_ready),
    .link_aligned      (1'b1),
    .partner_synced    (1'b1)
  );

  // reference per path: the partner's last granted total and the spent total. The egress holds the low
  // ten bits of the granted total, so avail is their difference in ten bits signed. It is the path's
  // credit while the difference lies inside the window of -512 to 511, as it does while both ends keep
  // their totals; a total outside it reads as that difference wrapped to ten bits.
  class credit_model;
    logic [11:0] granted [PATHS];
    logic [11:0] spent [PATHS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int h = 0; h < PATHS; h++) begin
        granted[h] = '0;
        spent[h] = '0;
      end
    endfunction

    function void take_total(int h, logic [11:0] total);
      granted[h] = total;
    endfunction

    function void take_charge(int h, int words);
      spent[h] = spent[h] + 12'(words);
    endfunction

    // the credit left, as a 12-bit difference
    function int left(int h);
      logic [11:0] difference;
      difference = granted[h] - spent[h];
      return int'($signed(difference));
    endfunction

    function bit inside_window(int h);
      return left(h) >= -WINDOW && left(h) < WINDOW;
    endfunction

    function int avail(int h);
      logic [9:0] difference;
      difference = granted[h][9:0] - spent[h][9:0];
      return int'($signed(difference));
    endfunction

    function bit holds(int h, int granted_read, int spent_read);
      return granted_read == int'(granted[h][9:0]) && spent_read == int'(spent[h][9:0]);
    endfunction

    function string expected(int h);
      return $sformatf("granted %0d and spent %0d (low ten bits of %0d and %0d)", granted[h][9:0], spent[h][9:0],
                       granted[h], spent[h]);
    endfunction
  endclass

  credit_model model = new();

  // settings
  int latency = 2;
  int random_cycles = 20000;
  int cycle_exact = 1;
  bit trace = 1'b0;
  string test_name;

  // errors by kind
  int errors = 0;
  int cycle_errors = 0;
  int settled_errors = 0;
  int spent_errors = 0;
  int sweep_errors = 0;
  int sync_errors = 0;
  int grant_errors = 0;

  function automatic void report(string kind, string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $error("%s check: %s", kind, message);
  endfunction

  // cycle state: the index counts clk_core cycles since reset was released, and a credit word
  // presented in cycle c is expected on avail_granted from cycle c + latency
  int since_reset = 0;
  bit checking = 1'b0;
  int read_granted [PATHS];
  int read_spent [PATHS];
  int read_avail [PATHS];

  typedef struct {
    int          due;
    int          hop;
    logic [11:0] total;
  } word_t;

  word_t in_flight [$];

  // allocator: a grant in cycle t is made on the avail read through avail_hop in t, in any cycle,
  // when the path's avail covers the packet. On the path of the charge written
  // in t, avail does not yet hold that charge, so it must cover the charge and a packet of the longest
  // length, as in tl_alloc. The grant becomes the charge of cycle t + 1, and charge_hop and charge_words
  // hold until the next offer.
  bit          granted = 1'b0;
  logic [4:0]  granted_hop;
  logic [5:0]  granted_words;
  bit          was_free = 1'b0;

  // coverage of the hazard: a credit word presented d cycles after a charge, d from -OFFSET_LIMIT to
  // OFFSET_LIMIT, for the charged path and for another path
  int same_path_hits [2*OFFSET_LIMIT+1];
  int other_path_hits [2*OFFSET_LIMIT+1];
  int last_word_cycle [PATHS];
  int last_charge_cycle = -100;
  int last_charge_hop = 0;
  int charges = 0;
  int words = 0;
  int checked_cycles = 0;
  int both_same = 0;
  int both_other = 0;
  int charge_same_grants = 0;
  int charge_other_grants = 0;
  int checked_grants = 0;
  int window_grants = 0;

  function automatic void count_offset(int hop, int word_cycle, int charge_cycle, int charged);
    int offset;
    offset = word_cycle - charge_cycle;
    if (offset < -OFFSET_LIMIT || offset > OFFSET_LIMIT)
      return;
    if (hop == charged)
      same_path_hits[offset + OFFSET_LIMIT]++;
    else
      other_path_hits[offset + OFFSET_LIMIT]++;
  endfunction

  // read every path through avail_hop
  task automatic read_all();
    for (int h = 0; h < PATHS; h++) begin
      logic [9:0] difference;
      avail_hop = 5'(h);
      #1;
      read_granted[h] = $isunknown(avail_granted) ? 99999 : int'(avail_granted);
      read_spent[h] = $isunknown(avail_spent) ? 99999 : int'(avail_spent);
      difference = avail_granted - avail_spent;
      read_avail[h] = $isunknown(difference) ? 99999 : int'($signed(difference));
    end
  endtask

  // a path that stays wrong is reported once by each kind of check until it matches again
  bit wrong [2][PATHS];

  // the reference already holds the charge of the cycle, which its path's spent register takes at the
  // cycle's end, so its words are added to the spent total read on that path
  function automatic void compare_all(string kind, int written_hop = -1, int written_words = 0);
    int settled;
    int spent_value;
    settled = kind == "cycle" ? 0 : 1;
    for (int h = 0; h < PATHS; h++) begin
      spent_value = h == written_hop ? (read_spent[h] + written_words) % 1024 : read_spent[h];
      if (model.holds(h, read_granted[h], spent_value)) begin
        wrong[settled][h] = 1'b0;
      end else if (!wrong[settled][h]) begin
        if (h == written_hop)
          report(kind, $sformatf({"path %0d granted %0d, spent %0d, expected %s with the %0d words of the charge ",
                                  "being written, cycle %0d after reset"}, h, read_granted[h], read_spent[h],
                                 model.expected(h), written_words, since_reset));
        else
          report(kind, $sformatf("path %0d granted %0d, spent %0d, expected %s, cycle %0d after reset", h,
                                 read_granted[h], read_spent[h], model.expected(h), since_reset));
        wrong[settled][h] = 1'b1;
        if (settled == 0)
          cycle_errors++;
        else
          settled_errors++;
      end
    end
  endfunction

  // sync phase: the crossbar passes the granted packet from the cycle of its charge, and each lane
  // returns the credit of a block taken some cycles later
  bit          transmit = 1'b0;
  logic [63:0] packet [$];
  logic [63:0] granted_packet [$];
  int          packet_hop = 0;
  int          source_pace = 100;
  int          lane_pace = 100;
  int          lane_owed [2];
  int          delivered [PATHS];
  int          sent [PATHS];
  int          payload_left = 0;
  int          sent_hop = 0;
  int          next_sync_hop = 0;
  int          syncs = 0;
  int          syncs_bit_one = 0;
  int          syncs_own_queued = 0;
  int          syncs_pair_queued = 0;
  int          sync_target = 48;
  localparam int TURN_CYCLES = 6000;
  localparam int TURN_LENGTHS [3] = '{4, 5, 8};

  // the reference total of a credit sync is the count of the path's words that have left the egress.
  // the design sends a sync between packets only, so no packet is part sent when it is taken.
  function automatic void check_sync(logic [63:0] word);
    int h;
    int own_queued;
    int pair_queued;
    logic [11:0] expected;
    if (word_hop(word) >= 11'(PATHS)) begin
      report("sync", $sformatf("credit sync of HopID %0d, outside the port's paths", word_hop(word)));
      sync_errors++;
      return;
    end
    h = int'(word_hop(word));
    expected = 12'(sent[h]);
    own_queued = delivered[h] - sent[h];
    pair_queued = delivered[h ^ 2] - sent[h ^ 2];
    syncs++;
    if (h[1]) begin
      syncs_bit_one++;
      if (own_queued > 0)
        syncs_own_queued++;
      if (pair_queued > 0)
        syncs_pair_queued++;
    end
    if (word_total(word) != expected) begin
      report("sync", $sformatf({"credit sync of HopID %0d total %0d, expected %0d words sent, with %0d words of it ",
                                "and %0d of HopID %0d queued, cycle %0d after reset"}, h, word_total(word), expected,
                               own_queued, pair_queued, h ^ 2, since_reset));
      sync_errors++;
    end
    next_sync_hop = (h + 1) % PATHS;
  endfunction

  // lane words of the cycle just ended: packet words are counted by path, payload by the header's length
  function automatic void watch_lanes();
    logic [63:0] word;
    if (tx_valid !== 1'b1)
      return;
    word = tx_data;
    if (tx_first)
      for (int l = 0; l < 2; l++)
        lane_owed[l]++;
    if (!tx_ctrl && payload_left > 0) begin
      sent[sent_hop]++;
      payload_left--;
      return;
    end
    if (word_type(word) == TYPE_DATA && !tx_ctrl) begin
      sent_hop = int'(word_hop(word)) % PATHS;
      sent[sent_hop]++;
      payload_left = int'(word_length(word));
    end else if (word_type(word) == TYPE_SYNC) begin
      check_sync(word);
    end
  endfunction

  // one cycle, entered and left just after the falling edge; returns whether the grant asked for was made
  task automatic step(input bit link, input logic [10:0] hop, input logic [11:0] total, input bit want_grant,
                      input logic [4:0] grant_hop, input logic [5:0] grant_words, output bit grant_made);
    word_t word;
    bit give_charge;
    bit same_path;
    int bound;

    give_charge = granted;
    link_credit_valid = link;
    link_credit_hop = link ? hop : 11'($urandom);
    link_credit_total = link ? total : 12'($urandom);
    charge = give_charge;
    if (give_charge) begin
      charge_hop = granted_hop;
      charge_words = granted_words;
    end else if (was_free && packet.size() == 0) begin
      charge_hop = 5'($urandom);
      charge_words = 6'($urandom);
    end

    if (transmit && give_charge) begin
      packet = granted_packet;
      packet_hop = int'(granted_hop);
    end
    in_valid = transmit && packet.size() > 0 && in_ready === 1'b1 && $urandom_range(0, 99) < source_pace;
    in_data = in_valid ? packet[0] : '0;
    in_last = in_valid && packet.size() == 1;
    for (int l = 0; l < 2; l++) begin
      lane_credit[l] = transmit && lane_owed[l] > 0 && $urandom_range(0, 99) < lane_pace;
      if (lane_credit[l])
        lane_owed[l]--;
    end

    while (in_flight.size() > 0 && in_flight[0].due <= since_reset) begin
      model.take_total(in_flight[0].hop, in_flight[0].total);
      void'(in_flight.pop_front());
    end

    if (link && hop[10:5] == '0) begin
      word.due = since_reset + latency;
      word.hop = int'(hop[4:0]);
      word.total = total;
      in_flight.push_back(word);
      words++;
      last_word_cycle[hop[4:0]] = since_reset;
      count_offset(int'(hop[4:0]), since_reset, last_charge_cycle, last_charge_hop);
    end
    if (give_charge) begin
      model.take_charge(int'(granted_hop), int'(granted_words));
      charges++;
      for (int h = 0; h < PATHS; h++)
        if (last_word_cycle[h] <= since_reset)
          count_offset(h, last_word_cycle[h], since_reset, int'(granted_hop));
      last_charge_cycle = since_reset;
      last_charge_hop = int'(granted_hop);
    end

    #20;
    read_all();

    // a credit word presented in the cycle before is written in this one, beside the charge
    if (give_charge)
      foreach (in_flight[k])
        if (in_flight[k].due == since_reset + 1) begin
          if (in_flight[k].hop == int'(granted_hop))
            both_same++;
          else
            both_other++;
        end

    was_free = !give_charge;
    if (checking && cycle_exact != 0) begin
      compare_all("cycle", give_charge ? int'(granted_hop) : -1, int'(granted_words));
      checked_cycles++;
    end

    // the bound on the path of the charge of this cycle, as tl_alloc takes it
    same_path = give_charge && grant_hop == granted_hop;
    bound = same_path ? int'(granted_words) + MAX_PAYLOAD + 1 : int'(grant_words);
    grant_made = want_grant && read_avail[grant_hop] >= bound;
    if (transmit)
      grant_made &= room === 1'b1 && (packet.size() == 0 || in_last);
    if (grant_made && transmit) begin
      granted_packet.delete();
      granted_packet.push_back(make_header(TYPE_DATA, 11'(grant_hop), grant_words - 6'd1, 3'd0, $urandom));
      for (int i = 1; i < int'(grant_words); i++)
        granted_packet.push_back(64'({$urandom, $urandom}));
    end

    // no grant may take more words than the path has left after every charge so far, while its
    // difference lies inside the window
    if (grant_made && checking) begin
      if (model.inside_window(int'(grant_hop))) begin
        checked_grants++;
        if (model.left(int'(grant_hop)) < int'(grant_words)) begin
          report("grant", $sformatf("grant of %0d words on path %0d, which has %0d left, cycle %0d after reset",
                                    grant_words, grant_hop, model.left(int'(grant_hop)), since_reset));
          grant_errors++;
        end
      end else begin
        window_grants++;
      end
    end
    if (grant_made && give_charge) begin
      if (grant_hop == granted_hop)
        charge_same_grants++;
      else
        charge_other_grants++;
    end

    granted = grant_made;
    granted_hop = grant_hop;
    granted_words = grant_words;
    avail_hop = grant_made ? grant_hop : 5'($urandom);
    if (trace)
      $display("cycle %0d link %b hop %0d total %0d charge %b grant %b hop %0d words %0d avail %0d",
               since_reset, link, hop, total, give_charge, grant_made, grant_hop, grant_words,
               read_avail[grant_hop]);

    @(posedge clk);
    since_reset++;
    @(negedge clk);

    if (transmit) begin
      watch_lanes();
      if (in_valid) begin
        delivered[packet_hop]++;
        void'(packet.pop_front());
      end
    end
  endtask

  task automatic idle();
    bit unused;
    step(1'b0, '0, '0, 1'b0, '0, '0, unused);
  endtask

  task automatic word_only(logic [10:0] hop, logic [11:0] total);
    bit unused;
    step(1'b1, hop, total, 1'b0, '0, '0, unused);
  endtask

  task automatic wait_free();
    while (granted || !was_free)
      idle();
  endtask

  // every charge applied and every word taken, then all paths compared
  task automatic settle();
    wait_free();
    for (int i = 0; i < latency + SETTLE_CYCLES; i++)
      idle();
    wait_free();
    read_all();
    compare_all("settled");
  endtask

  // the spent total of every path is read back as avail after a fresh total one above it by a known margin
  task automatic probe_spent();
    int margin [PATHS];
    settle();
    for (int h = 0; h < PATHS; h++) begin
      margin[h] = $urandom_range(0, 200);
      word_only(11'(h), model.spent[h] + 12'(margin[h]));
    end
    settle();
    for (int h = 0; h < PATHS; h++)
      if (read_avail[h] != margin[h]) begin
        report("spent", $sformatf("path %0d spent total %0d, expected %0d", h,
                                  int'(model.spent[h] + 12'(margin[h]) - 12'(read_avail[h])), model.spent[h]));
        spent_errors++;
      end
  endtask

  task automatic reset_dut();
    checking = 1'b0;
    rst_n = 1'b0;
    charge = 1'b0;
    link_credit_valid = 1'b0;
    repeat (4) @(negedge clk);
    in_flight.delete();
    model.clear();
    for (int h = 0; h < PATHS; h++)
      last_word_cycle[h] = -100;
    last_charge_cycle = -100;
    granted = 1'b0;
    was_free = 1'b0;
    since_reset = 0;
    rst_n = 1'b1;
  endtask

  // idle through the sweep; every path must then read zero
  task automatic finish_sweep();
    while (since_reset < SWEEP_CYCLES + SWEEP_WINDOW + latency)
      idle();
    read_all();
    compare_all("settled");
    checking = 1'b1;
  endtask

  // three distinct paths
  task automatic pick_paths(output int first, output int second, output int third);
    first = $urandom_range(0, PATHS - 1);
    second = (first + $urandom_range(1, PATHS - 1)) % PATHS;
    do
      third = $urandom_range(0, PATHS - 1);
    while (third == first || third == second);
  endtask

  // a total that covers two packets of 33 words and keeps the difference inside the window
  function automatic logic [11:0] fresh_total(int h);
    return model.spent[h] + 12'($urandom_range(66, 200));
  endfunction

  // credit word for path target presented offset cycles after the charge of path charged; an optional
  // word of a third path at extra_offset is written near the charge, and an optional second grant of the
  // same path follows in the next cycle in which its bound allows it
  task automatic hazard_case(int offset, bit same_path, int extra_offset, bit second_charge);
    int charged;
    int other;
    int third;
    int target;
    int charge_at;
    int grants;
    logic [11:0] target_total;
    logic [11:0] third_total;
    logic [5:0] words_charged;

    pick_paths(charged, other, third);
    target = same_path ? charged : other;
    word_only(11'(charged), fresh_total(charged));
    settle();
    target_total = fresh_total(target);
    third_total = fresh_total(third);
    words_charged = 6'($urandom_range(1, 33));
    charge_at = since_reset + OFFSET_LIMIT + 1;
    grants = 0;

    while (since_reset <= charge_at + OFFSET_LIMIT || granted || grants < 1 + int'(second_charge)) begin
      bit link;
      bit want;
      bit made;
      logic [10:0] hop;
      logic [11:0] total;
      link = 1'b0;
      hop = '0;
      total = '0;
      if (since_reset == charge_at + offset) begin
        link = 1'b1;
        hop = 11'(target);
        total = target_total;
      end else if (extra_offset <= OFFSET_LIMIT && since_reset == charge_at + extra_offset) begin
        link = 1'b1;
        hop = 11'(third);
        total = third_total;
      end
      want = since_reset >= charge_at - 1 && grants < 1 + int'(second_charge);
      step(link, hop, total, want, 5'(charged), words_charged, made);
      if (made)
        grants++;
    end
    settle();
  endtask

  // A credit word of a third path is written in the cycle of a charge, and a second grant is asked for in
  // every cycle from that one. Its path has margin words left after the charge, one fewer than it needs, so
  // it must never be made. On the charged path avail reads the charge's words higher in the write cycle,
  // and for another path the charged path reads well above the grant.
  task automatic bound_case(int margin, bit same_path);
    int charged;
    int other;
    int third;
    int target;
    int charge_at;
    logic [5:0] charge_words_first;
    logic [5:0] second_words;

    pick_paths(charged, other, third);
    target = same_path ? charged : other;
    charge_words_first = 6'($urandom_range(1, 33));
    second_words = 6'(margin + 1);
    word_only(11'(charged), same_path ? model.spent[charged] + 12'(charge_words_first) + 12'(margin)
                                      : fresh_total(charged));
    if (!same_path)
      word_only(11'(target), model.spent[target] + 12'(margin));
    settle();

    charge_at = since_reset + latency + 1;
    while (since_reset <= charge_at + SETTLE_CYCLES) begin
      bit first;
      bit made;
      first = since_reset == charge_at - 1;
      step(since_reset == charge_at + 1 - latency, 11'(third), fresh_total(third), first || since_reset >= charge_at,
           5'(first ? charged : target), first ? charge_words_first : second_words, made);
    end
    settle();
  endtask

  // two or three words of one path on consecutive cycles, the last one lowest, with a charge among them
  task automatic back_to_back_case(int count, int charge_offset);
    int h;
    logic [11:0] totals [3];
    h = $urandom_range(0, PATHS - 1);
    word_only(11'(h), fresh_total(h));
    settle();
    for (int i = 0; i < 3; i++)
      totals[i] = model.spent[h] + 12'(200 - 40 * i - $urandom_range(0, 30));
    for (int i = 0; i < count + OFFSET_LIMIT + 1; i++) begin
      bit made;
      step(i < count, 11'(h), totals[i % 3], i == charge_offset - 1, 5'(h), 6'($urandom_range(1, 33)), made);
    end
    settle();
  endtask

  // a word presented in a cycle near the end of the sweep is dropped or taken whole; well inside the
  // sweep it must be dropped and after it taken
  int sweep_taken_first = -1;

  task automatic sweep_case(int presented);
    int h;
    logic [11:0] total;
    int write_cycle;
    bit taken;
    case ($urandom_range(0, 2))
      0: h = 0;
      1: h = PATHS - 1;
      default: h = $urandom_range(1, PATHS - 2);
    endcase
    total = 12'($urandom_range(40, 250));
    for (int i = 0; i < 50; i++)
      random_cycle();
    reset_dut();
    while (since_reset < presented)
      idle();
    word_only(11'(h), total);
    in_flight.delete();
    while (since_reset < SWEEP_CYCLES + SWEEP_WINDOW + latency + 2)
      idle();
    read_all();
    taken = read_avail[h] == int'(total);
    if (!taken && read_avail[h] != 0) begin
      report("sweep", $sformatf("word of path %0d in cycle %0d left avail %0d, neither 0 nor %0d", h, presented,
                                read_avail[h], total));
      sweep_errors++;
    end
    write_cycle = presented + latency - 1;
    if (write_cycle < SWEEP_CYCLES - SWEEP_WINDOW && taken) begin
      report("sweep", $sformatf("word of path %0d in cycle %0d taken inside the sweep", h, presented));
      sweep_errors++;
    end
    if (write_cycle >= SWEEP_CYCLES + SWEEP_WINDOW && !taken) begin
      report("sweep", $sformatf("word of path %0d in cycle %0d dropped after the sweep", h, presented));
      sweep_errors++;
    end
    if (taken && (sweep_taken_first < 0 || presented < sweep_taken_first))
      sweep_taken_first = presented;
    if (taken)
      model.take_total(h, total);
    compare_all("settled");
    checking = 1'b1;
  endtask

  // random traffic on a few hot paths, with words for other ports' HopIDs that must be ignored and a few
  // totals anywhere in the count's range
  int hot [4];

  task automatic random_cycle();
    bit link;
    bit made;
    logic [10:0] hop;
    logic [11:0] total;
    int h;
    int charged;

    link = $urandom_range(0, 99) < 35;
    h = $urandom_range(0, 99) < 80 ? hot[2'($urandom_range(0, 3))] : $urandom_range(0, PATHS - 1);
    hop = 11'(h);
    if ($urandom_range(0, 99) < 5)
      hop[10:5] = 6'($urandom_range(1, 63));
    total = model.spent[h] + 12'($urandom_range(0, 230));
    if ($urandom_range(0, 99) < 3)
      total = 12'($urandom);
    charged = $urandom_range(0, 99) < 85 ? hot[2'($urandom_range(0, 3))] : $urandom_range(0, PATHS - 1);
    step(link, hop, total, checking && $urandom_range(0, 99) < 60, 5'(charged), 6'($urandom_range(1, 33)), made);
  endtask

  // a total beyond the window reads as its difference wrapped to ten bits, and a charge moves it on from there
  task automatic window_case();
    int h;
    bit made;
    h = $urandom_range(0, PATHS - 1);
    settle();
    word_only(11'(h), model.spent[h] + 12'(1500));
    settle();
    made = 1'b0;
    while (!made)
      step(1'b0, '0, '0, 1'b1, 5'(h), 6'd33, made);
    settle();
    word_only(11'(h), model.spent[h] - 12'(1500));
    settle();
    word_only(11'(h), model.spent[h] + 12'(20));
    settle();
  endtask

  // a total far below the spent total, as after a partner's restart, meets a charge in flight
  task automatic window_charge_case(int offset);
    int h;
    int charge_at;
    bit made;
    bit done;
    h = $urandom_range(0, PATHS - 1);
    word_only(11'(h), fresh_total(h));
    settle();
    charge_at = since_reset + OFFSET_LIMIT + 1;
    done = 1'b0;
    while (since_reset <= charge_at + OFFSET_LIMIT || granted) begin
      step(since_reset == charge_at + offset, 11'(h), model.spent[h] - 12'(1500),
           !done && since_reset >= charge_at - 1, 5'(h), 6'd33, made);
      done |= made;
    end
    settle();
    word_only(11'(h), fresh_total(h));
    settle();
  endtask

  // packets mostly of the next sync's HopID and of the one that differs from it in bit 1, paced so
  // that words wait in the queue when the sync is taken
  function automatic int traffic_hop();
    int chance;
    chance = $urandom_range(0, 99);
    if (chance < 40)
      return next_sync_hop;
    if (chance < 75)
      return next_sync_hop ^ 2;
    return $urandom_range(0, PATHS - 1);
  endfunction

  task automatic transmit_cycle();
    int h;
    bit made;
    h = traffic_hop();
    step($urandom_range(0, 99) < 30, 11'(h), model.spent[h] + 12'($urandom_range(100, 230)),
         $urandom_range(0, 99) < 80, 5'(traffic_hop()), 6'($urandom_range(1, 33)), made);
  endtask

  // Packets of one length on one path back to back, at the full pace of the source and the lanes,
  // with credit words enough. Lengths of 4, 8 and 12 words never end at a block end, so a sync can
  // only go in the slot after a packet. A turn sync is due every SYNC_INTERVAL blocks.
  task automatic sync_turn_phase(int length);
    int blocks;
    int turn_syncs;
    int expected;
    reset_dut();
    packet.delete();
    for (int h = 0; h < PATHS; h++) begin
      delivered[h] = 0;
      sent[h] = 0;
    end
    payload_left = 0;
    next_sync_hop = 0;
    finish_sweep();

    lanes_ready = 2'b11;
    lane_owed[0] = TX_DEPTH;
    lane_owed[1] = TX_DEPTH;
    lane_pace = 100;
    source_pace = 100;
    transmit = 1'b1;
    turn_syncs = syncs;
    blocks = 0;
    for (int cycle = 0; cycle < TURN_CYCLES; cycle++) begin
      bit made;
      if (tx_valid === 1'b1 && tx_first === 1'b1)
        blocks++;
      step(cycle % 8 == 0, 11'd3, model.spent[3] + 12'd200, 1'b1, 5'd3, 6'(length), made);
    end
    turn_syncs = syncs - turn_syncs;
    expected = blocks / tl_pkg::SYNC_INTERVAL - 1;
    if (turn_syncs < expected) begin
      report("sync", $sformatf("%0d credit syncs in %0d blocks of %0d-word packets, at least %0d expected", turn_syncs,
                               blocks, length, expected));
      sync_errors++;
    end

    transmit = 1'b0;
    in_valid = 1'b0;
    lane_credit = '0;
    lanes_ready = '0;
    while (granted)
      idle();
    $display("FIGURE %0d-word packets back to back: %0d credit syncs in %0d blocks", length, turn_syncs, blocks);
  endtask

  task automatic sync_phase();
    int cycles;
    reset_dut();
    packet.delete();
    for (int h = 0; h < PATHS; h++) begin
      delivered[h] = 0;
      sent[h] = 0;
    end
    payload_left = 0;
    next_sync_hop = 0;
    finish_sweep();

    lanes_ready = 2'b11;
    lane_owed[0] = TX_DEPTH;
    lane_owed[1] = TX_DEPTH;
    transmit = 1'b1;
    cycles = 0;
    while (syncs < sync_target && cycles < sync_target * SYNC_CYCLE_LIMIT) begin
      if (cycles % PACE_CYCLES == 0) begin
        case ($urandom_range(0, 2))
          0: lane_pace = 100;
          1: lane_pace = 40;
          default: lane_pace = 15;
        endcase
        source_pace = $urandom_range(0, 1) != 0 ? 100 : 70;
      end
      transmit_cycle();
      cycles++;
    end
    if (syncs < sync_target) begin
      report("sync", $sformatf("%0d credit syncs in %0d cycles, %0d expected", syncs, cycles, sync_target));
      sync_errors++;
    end

    // every charged word must leave
    while (packet.size() > 0 || granted)
      idle();
    repeat (SYNC_CYCLE_LIMIT / 4)
      idle();
    for (int h = 0; h < PATHS; h++)
      if (12'(sent[h]) != model.spent[h]) begin
        report("sync", $sformatf("path %0d spent total %0d, but %0d words left the egress", h, model.spent[h],
                                 sent[h]));
        sync_errors++;
      end
    if (syncs_own_queued == 0) begin
      report("sync", "no sync of a HopID with bit 1 set met words of that HopID in the queue");
      sync_errors++;
    end
    if (syncs_pair_queued == 0) begin
      report("sync", "no sync of a HopID with bit 1 set met words of the HopID with bit 1 clear in the queue");
      sync_errors++;
    end

    transmit = 1'b0;
    in_valid = 1'b0;
    lane_credit = '0;
    lanes_ready = '0;
    $display("%s", $sformatf({"FIGURE credit syncs checked %0d in %0d cycles, %0d of a HopID with bit 1 set, ",
                              "of which %0d with words of that HopID and %0d with words of the HopID with bit 1 ",
                              "clear in the queue"}, syncs, cycles, syncs_bit_one, syncs_own_queued,
                             syncs_pair_queued));
  endtask

  initial begin
    void'($value$plusargs("link_credit_latency=%d", latency));
    void'($value$plusargs("syncs=%d", sync_target));
    void'($value$plusargs("cycle_exact=%d", cycle_exact));
    void'($value$plusargs("random_cycles=%d", random_cycles));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "all";
    if (test_name != "all" && test_name != "hazards" && test_name != "syncs")
      $fatal(1, "unknown test %s", test_name);
    trace = $test$plusargs("trace");
    $display("test %s, link credit latency %0d cycles, cycle checks %s", test_name, latency,
             cycle_exact != 0 ? "on" : "off");

    reset_dut();
    finish_sweep();

    // directed hazards around one charge
    if (test_name != "syncs") begin
      for (int offset = -OFFSET_LIMIT; offset <= OFFSET_LIMIT; offset++)
        for (int same = 0; same < 2; same++)
          for (int extra = -2; extra <= OFFSET_LIMIT + 1; extra++)
            for (int second = 0; second < 2; second++)
              hazard_case(offset, same[0], extra, second[0]);
      probe_spent();

      for (int count = 2; count <= 3; count++)
        for (int charge_offset = 0; charge_offset <= count + 1; charge_offset++)
          back_to_back_case(count, charge_offset);
      probe_spent();

      foreach (BOUND_MARGINS[m])
        for (int same = 0; same < 2; same++)
          bound_case(BOUND_MARGINS[m], same[0]);
      probe_spent();
    end

    if (test_name == "all") begin
      window_case();
      for (int offset = -OFFSET_LIMIT; offset <= 1; offset++)
        window_charge_case(offset);
      probe_spent();

      // random traffic, a spent probe every 1000 cycles
      for (int i = 0; i < 4; i++)
        hot[i] = $urandom_range(0, PATHS - 1);
      for (int i = 0; i < random_cycles; i++) begin
        random_cycle();
        if (i % 1000 == 999)
          probe_spent();
      end
      probe_spent();

      // words around the end of the sweep, each after a reset in mid-traffic
      for (int presented = SWEEP_CYCLES - SWEEP_WINDOW - latency - 2; presented <= SWEEP_CYCLES + SWEEP_WINDOW + 2;
           presented++)
        sweep_case(presented);
      probe_spent();
    end

    // credit syncs against the words sent, after a reset
    if (test_name != "hazards") begin
      sync_phase();
      foreach (TURN_LENGTHS[k])
        sync_turn_phase(TURN_LENGTHS[k]);
    end

    $display("FIGURE charges %0d, credit words %0d, cycles checked %0d", charges, words, checked_cycles);
    for (int d = -OFFSET_LIMIT; d <= OFFSET_LIMIT; d++)
      $display("FIGURE word %0d cycles after a charge: same path %0d, other path %0d", d,
               same_path_hits[d + OFFSET_LIMIT], other_path_hits[d + OFFSET_LIMIT]);
    $display("FIGURE cycles in which a credit word and a charge were written: same path %0d, other paths %0d",
             both_same, both_other);
    $display("FIGURE grants in the cycle of a charge: same path %0d, other path %0d", charge_same_grants,
             charge_other_grants);
    $display("FIGURE grants checked against the reference %0d, on a total outside the window %0d", checked_grants,
             window_grants);
    $display("FIGURE first word taken after reset in cycle %0d", sweep_taken_first);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $fatal(1, "BENCH FAIL %0d errors: cycle %0d, settled %0d, spent %0d, sweep %0d, sync %0d, grant %0d", errors,
             cycle_errors, settled_errors, spent_errors, sweep_errors, sync_errors, grant_errors);
    end
    $finish;
  end
endmodule
