package tl_router_model;

  import tl_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h55544c01;
  localparam logic [31:0] CONTROL_RESET = 32'h000000ff;
  localparam int CREDIT_MODULUS = 4096;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_PORT_ERRORS = 8'h10;
  localparam logic [7:0] ADDRESS_LANE_ERRORS = 8'h20;
  localparam logic [7:0] ADDRESS_PATH_LOW = 8'h40;
  localparam logic [7:0] ADDRESS_PATH_HIGH = 8'h44;
  localparam logic [7:0] ADDRESS_PATH_COMMAND = 8'h48;
  localparam logic [7:0] ADDRESS_PATH_VALID = 8'h50;

  typedef struct packed {
    logic        valid;
    logic [14:0] spare;
    logic [8:0]  credits;
    logic [7:0]  first_row;
    logic [2:0]  output_index;
    logic [10:0] out_hop;
  } path_entry_t;

  typedef struct {
    logic [31:0] user;
    int          source;
    int          destination;
    logic [63:0] header;
    logic [63:0] expected_header;
    int          length;
    int          flow;
    longint      sent_cycle;
    bit          lossy;
    bit          complete;
  } packet_t;

  int          port_count = PORTS;
  int          path_count = PATHS;

  // register model
  path_entry_t path_table [PORTS][PATHS];
  logic [31:0] control_value;
  bit          control_known;
  logic [31:0] staged_low;
  logic [31:0] staged_high;
  bit          staged_known;

  // scoreboard
  packet_t     packets [logic [31:0]];
  logic [31:0] flow_order [int][$];
  int          delivered;
  int          lost;
  int          dropped_invalid [PORTS];

  // link credits, counted on the transmit stream of each port
  int          link_words [PORTS][PATHS];
  int          link_granted [PORTS][PATHS];
  bit          link_granted_seen [PORTS][PATHS];

  function automatic path_entry_t make_entry(input int output_index, input int out_hop,
                                             input int first_row, input int credits);
    path_entry_t entry;
    entry = '0;
    entry.valid = 1'b1;
    entry.out_hop = 11'(out_hop);
    entry.output_index = 3'(output_index);
    entry.first_row = 8'(first_row);
    entry.credits = 9'(credits);
    return entry;
  endfunction

  function automatic logic [45:0] entry_bits(input path_entry_t entry);
    return entry[45:0];
  endfunction

  function automatic void reset_link(input int port);
    for (int h = 0; h < path_count; h++) begin
      link_words[port][h] = 0;
      link_granted[port][h] = 0;
      link_granted_seen[port][h] = 0;
    end
  endfunction

  function automatic void reset_core();
    for (int p = 0; p < port_count; p++) begin
      for (int h = 0; h < path_count; h++)
        path_table[p][h].valid = 1'b0;
      reset_link(p);
    end
    control_known = 0;
    staged_known = 0;
  endfunction

  function automatic void reset_all();
    for (int p = 0; p < port_count; p++) begin
      for (int h = 0; h < path_count; h++)
        path_table[p][h] = '0;
      dropped_invalid[p] = 0;
      reset_link(p);
    end
    control_value = CONTROL_RESET;
    control_known = 1;
    staged_low = '0;
    staged_high = '0;
    staged_known = 1;
    packets.delete();
    flow_order.delete();
    delivered = 0;
    lost = 0;
  endfunction

  // cfg reset: the staged words and CONTROL may or may not survive
  function automatic void reset_cfg();
    control_known = 0;
    staged_known = 0;
  endfunction

  function automatic void register_write(input logic [7:0] address, input logic [31:0] data);
    int port;
    int path;
    case ({address[7:2], 2'b00})
      ADDRESS_CONTROL: begin
        control_value = {24'd0, data[7:0]};
        control_known = 1;
      end
      ADDRESS_PATH_LOW: begin
        staged_low = data;
      end
      ADDRESS_PATH_HIGH: begin
        staged_high = {18'd0, data[13:0]};
      end
      ADDRESS_PATH_COMMAND: begin
        port = int'(data[6:5]);
        path = int'(data[4:0]);
        path_table[port][path] = {data[8], staged_high[13:0], staged_low};
        link_granted_seen[port][path] = 0;
      end
      default: ;
    endcase
  endfunction

  // a command whose completion was seen only later; the link totals seen since are kept
  function automatic void command_completed(input logic [31:0] data);
    path_table[int'(data[6:5])][int'(data[4:0])] = {data[8], staged_high[13:0], staged_low};
  endfunction

  // expected read value; returns 0 where the model cannot predict it
  function automatic bit register_expect(input logic [7:0] address, output logic [31:0] data);
    logic [7:0] word_address;
    word_address = {address[7:2], 2'b00};
    data = '0;
    if (word_address == ADDRESS_ID) begin
      data = ID_VALUE;
      return 1;
    end
    if (word_address == ADDRESS_CONTROL) begin
      data = control_value;
      return control_known;
    end
    if (word_address == ADDRESS_PATH_LOW) begin
      data = staged_low;
      return staged_known;
    end
    if (word_address == ADDRESS_PATH_HIGH) begin
      data = staged_high;
      return staged_known;
    end
    if (word_address == ADDRESS_PATH_COMMAND)
      return 0;
    if (word_address >= ADDRESS_PATH_VALID && word_address < ADDRESS_PATH_VALID + 16) begin
      for (int h = 0; h < path_count; h++)
        data[h] = path_table[(word_address - ADDRESS_PATH_VALID) / 4][h].valid;
      return 1;
    end
    if (word_address == ADDRESS_STATUS)
      return 0;
    if (word_address >= ADDRESS_PORT_ERRORS && word_address < ADDRESS_PORT_ERRORS + 16)
      return 0;
    if (word_address >= ADDRESS_LANE_ERRORS && word_address < ADDRESS_LANE_ERRORS + 32)
      return 0;
    return 1;
  endfunction

  // The check byte of a payload word is drawn like the rest, so it passes the HEC as often as random
  // data does. One word in sixteen is made a data header of legal length on purpose.
  function automatic logic [63:0] payload_word(input logic [31:0] user, input int index);
    logic [63:0] word;
    logic [31:0] mix;
    mix = (user ^ (32'(index) * 32'h01000193)) * 32'h2545f491;
    word[63:32] = user ^ (32'h9e3779b9 * 32'(index + 1));
    word[31:8] = {6'(index), 18'(user * 7 + 32'(index))};
    word[7:0] = mix[31:24];
    if (mix[19:16] == 4'd0) begin
      word[11:8] = TYPE_DATA;
      word[28:23] = {1'b0, mix[12:8]};
      word[7:0] = hec(word);
    end
    return word;
  endfunction

  function automatic bit legal_header(input logic [63:0] word);
    return hec(word) == word[7:0] && word_type(word) == TYPE_DATA && word_length(word) <= 6'(MAX_PAYLOAD);
  endfunction

  // no payload word of the packet passes the HEC, so a lost header costs one HEC error a word
  function automatic bit payload_fails_hec(input logic [31:0] user, input int length);
    logic [63:0] word;
    for (int j = 0; j < length; j++) begin
      word = payload_word(user, j);
      if (hec(word) == word[7:0])
        return 0;
    end
    return 1;
  endfunction

  function automatic int flow_key(input int source, input logic [63:0] header);
    return source * 16384 + int'(word_select(header)) * 2048 + int'(word_hop(header));
  endfunction

  // follows the path tables from an adapter's header to an adapter output
  function automatic bit route(input int source, input logic [63:0] header,
                               output int destination, output logic [63:0] expected);
    int port;
    int hop;
    int select;
    path_entry_t entry;
    select = int'(word_select(header));
    destination = -1;
    expected = '0;
    if (select >= 4) begin
      destination = select - 4;
      expected = make_header(TYPE_DATA, word_hop(header), word_length(header), 3'(4 + source), header[63:32]);
      return 1;
    end
    port = select;
    hop = int'(word_hop(header));
    for (int visits = 0; visits < 2 * PORTS; visits++) begin
      if (hop >= PATHS)
        break;
      entry = path_table[port][hop];
      if (!entry.valid)
        break;
      if (entry.output_index >= 4) begin
        destination = int'(entry.output_index) - 4;
        expected = make_header(TYPE_DATA, entry.out_hop, word_length(header), 3'(port), header[63:32]);
        return 1;
      end
      port = int'(entry.output_index);
      hop = int'(entry.out_hop);
    end
    if (port < PORTS)
      dropped_invalid[port]++;
    return 0;
  endfunction

  function automatic void expect_packet(input packet_t packet);
    packets[packet.user] = packet;
    flow_order[packet.flow].push_back(packet.user);
  endfunction

  function automatic void set_lossy(input logic [31:0] user);
    if (packets.exists(user))
      packets[user].lossy = 1;
  endfunction

  function automatic void set_all_lossy();
    foreach (packets[user])
      packets[user].lossy = 1;
  endfunction

  function automatic void set_destination_lossy(input int destination);
    foreach (packets[user])
      if (packets[user].destination == destination)
        packets[user].lossy = 1;
  endfunction

  // header seen at adapter output; returns an empty string when it is expected
  function automatic string arrival(input int adapter, input logic [63:0] header);
    logic [31:0] user;
    packet_t packet;
    user = header[63:32];
    if (!packets.exists(user))
      return $sformatf("adapter %0d got unknown packet %h", adapter, header);
    packet = packets[user];
    if (packet.destination != adapter)
      return $sformatf("adapter %0d got packet %h meant for adapter %0d", adapter, user, packet.destination);
    if (header != packet.expected_header)
      return $sformatf("adapter %0d header %h, expected %h", adapter, header, packet.expected_header);
    while (flow_order[packet.flow].size() > 0 && flow_order[packet.flow][0] != user) begin
      logic [31:0] older;
      older = flow_order[packet.flow][0];
      if (!packets[older].lossy)
        return $sformatf("adapter %0d got packet %h ahead of %h on its path", adapter, user, older);
      void'(flow_order[packet.flow].pop_front());
      packets.delete(older);
      lost++;
    end
    return "";
  endfunction

  function automatic void retire(input logic [31:0] user);
    packet_t packet;
    packet = packets[user];
    if (flow_order[packet.flow].size() > 0 && flow_order[packet.flow][0] == user)
      void'(flow_order[packet.flow].pop_front());
    packets.delete(user);
    delivered++;
  endfunction

  function automatic void abandon(input logic [31:0] user);
    packet_t packet;
    if (!packets.exists(user))
      return;
    packet = packets[user];
    for (int i = 0; i < flow_order[packet.flow].size(); i++) begin
      if (flow_order[packet.flow][i] == user) begin
        flow_order[packet.flow].delete(i);
        break;
      end
    end
    packets.delete(user);
    lost++;
  endfunction

  // A path written invalid discards its region's packets, except any the crossbar had already granted.
  // This drops every packet of the path still expected, so a run calls it only where none can have been
  // granted. Only packets sent from an adapter straight to the port are followed.
  function automatic void discard_path(input int port, input int path, ref bit users [logic [31:0]]);
    foreach (packets[user])
      if (int'(word_select(packets[user].header)) == port && int'(word_hop(packets[user].header)) == path)
        users[user] = 1;
    foreach (users[user])
      abandon(user);
  endfunction

  function automatic int outstanding(input bit strict);
    int count;
    count = 0;
    foreach (packets[user])
      if (!strict || !packets[user].lossy)
        count++;
    return count;
  endfunction

  // receiver's granted total for a path once the link is quiet and a credit sync has passed
  function automatic int expected_granted(input int port, input int path);
    return (int'(path_table[port][path].credits) + link_words[port][path]) % CREDIT_MODULUS;
  endfunction

  function automatic int credit_available(input int port, input int path);
    return (link_granted[port][path] - link_words[port][path] + 2 * CREDIT_MODULUS) % CREDIT_MODULUS;
  endfunction

endpackage
