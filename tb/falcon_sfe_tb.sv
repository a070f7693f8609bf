`timescale 1ns/1ps

module falcon_sfe_tb;

  // RECORD TYPES AND EXPECTATION KINDS
  localparam int LINE_POINT = 1;
  localparam int LINE_EXPECT = 2;
  localparam int LINE_META = 3;
  localparam int LINE_END = 15;
  localparam int KIND_REQUIRED = 0;
  localparam int KIND_BEFORE = 1;
  localparam int KIND_AFTER = 2;
  localparam int KIND_OPTIONAL = 3;
  localparam int KIND_SETTLED = 5;
  localparam int KIND_EXACT = 6;
  localparam int KIND_CHOICE = 7;
  localparam int STATE_EXCLUDED = 0;
  localparam int STATE_OPTIONAL = 1;
  localparam int STATE_REQUIRED = 2;
  localparam int SETTLE_CYCLES = 200;
  localparam int SLOTS = 64;
  localparam int MAX_LINES = 65536;

  localparam logic [7:0] NODE = 8'h53;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_VOXEL_SHIFT = 8'h02;
  localparam logic [7:0] REG_DOT_MIN = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ACCEPTED = 8'h08;
  localparam logic [7:0] REG_FUSED = 8'h09;
  localparam logic [7:0] REG_INSERTED = 8'h0a;
  localparam logic [7:0] REG_EVICTED = 8'h0b;

  // CLOCKS
  real period_ns = 0.938;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.938;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic pt_valid = 1'b0;
  logic pt_ready;
  logic [111:0] pt_data = '0;
  logic ev_valid;
  logic ev_ready = 1'b0;
  logic [127:0] ev_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [7:0] scan_out;
  logic scan_mode = 1'b0;

  falcon_sfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_data(pt_data),
    .ev_valid(ev_valid),
    .ev_ready(ev_ready),
    .ev_data(ev_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_ack(ring_in_ack),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_ack(ring_out_ack),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // RUN STATE
  string test_name;
  int ways = 0;
  bit failed = 0;
  bit monitors_on = 0;
  longint unsigned cycle = 0;
  int unsigned seed = 32'h1234_5678;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (test %s, time %0t ns, clk cycle %0d)", reason, test_name, $time, cycle);
      $finish;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // CASE FILE
  logic [191:0] lines [0:MAX_LINES-1];
  logic [111:0] point_data [$];
  int point_gap [$];
  longint point_accept [$];
  int meta [$];
  int expect_kind [$];
  int expect_slot [$];
  int expect_index [$];
  int expect_group [$];
  logic [127:0] expect_data [$];
  bit expect_done [$];
  int expect_next [$];
  int group_head [int];
  int group_tail [int];
  int by_data [logic [127:0]][$];

  task automatic load_case();
    string path;
    int count;
    path = $sformatf("tests/cases/%s_w%0d.hex", test_name, ways);
    for (int i = 0; i < MAX_LINES; i++)
      lines[i] = '1;
    $readmemh(path, lines);
    count = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      int kind;
      kind = int'(lines[i][191:188]);
      if (kind == LINE_END)
        break;
      count++;
      if (kind == LINE_POINT) begin
        point_data.push_back(lines[i][111:0]);
        point_gap.push_back(int'(lines[i][127:112]));
        point_accept.push_back(-1);
      end else if (kind == LINE_META) begin
        meta.push_back(int'(lines[i][31:0]));
      end else if (kind == LINE_EXPECT) begin
        int entry;
        int group;
        entry = expect_kind.size();
        group = int'(lines[i][159:128]);
        expect_kind.push_back(int'(lines[i][187:184]));
        expect_slot.push_back(int'(lines[i][183:178]));
        expect_index.push_back(int'(lines[i][177:160]));
        expect_group.push_back(group);
        expect_data.push_back(lines[i][127:0]);
        expect_done.push_back(1'b0);
        expect_next.push_back(-1);
        if (group_tail.exists(group))
          expect_next[group_tail[group]] = entry;
        else
          group_head[group] = entry;
        group_tail[group] = entry;
        by_data[lines[i][127:0]].push_back(entry);
      end else begin
        fail($sformatf("case file %s has a bad line %0d", path, i));
      end
    end
    if (count == 0 || point_data.size() == 0)
      fail($sformatf("case file %s is missing or empty", path));
    $display("case %s: %0d points, %0d expected evictions, %0d meta", path, point_data.size(),
             expect_kind.size(), meta.size());
  endtask

  // BOUNDARIES
  int boundary [SLOTS];
  bit boundary_known [SLOTS];
  longint reset_cycle [SLOTS];

  // CONFIGURATION CHOICES
  // Where the specification allows the core to hold one of several configurations, the case file gives one list
  // of evictions for each (index VOXEL_SHIFT << 12 | DOT_MIN). Evictions of an open slot are logged, and the log
  // must then equal exactly one of the lists, in order.
  int choice_open = -1;
  bit choice_made [SLOTS];
  int choice_taken [SLOTS];
  logic [127:0] choice_log [$];

  function automatic bit choice_word(int slot, logic [127:0] data);
    int candidates [$];
    if (slot < 0 || !by_data.exists(data))
      return 0;
    candidates = by_data[data];
    foreach (candidates[k])
      if (expect_kind[candidates[k]] == KIND_CHOICE && expect_slot[candidates[k]] == slot)
        return 1;
    return 0;
  endfunction

  task automatic resolve_choice(int slot, string where);
    int alternatives [$];
    int found;
    string seen;
    choice_open = -1;
    for (int entry = 0; entry < expect_kind.size(); entry++)
      if (expect_kind[entry] == KIND_CHOICE && expect_slot[entry] == slot) begin
        int known [$];
        known = alternatives.find_first_index(item) with (item == expect_index[entry]);
        if (known.size() == 0)
          alternatives.push_back(expect_index[entry]);
      end
    if (alternatives.size() == 0)
      fail($sformatf("%s: the case file has no configuration choice for slot %0d", where, slot));

    found = -1;
    foreach (alternatives[a]) begin
      int position;
      bit same;
      position = 0;
      same = 1;
      for (int entry = 0; entry < expect_kind.size(); entry++)
        if (expect_kind[entry] == KIND_CHOICE && expect_slot[entry] == slot && expect_index[entry] == alternatives[a])
        begin
          if (position >= choice_log.size() || choice_log[position] !== expect_data[entry])
            same = 0;
          position++;
        end
      if (same && position == choice_log.size())
        found = alternatives[a];
    end

    if (found < 0) begin
      seen = "";
      foreach (choice_log[k])
        seen = {seen, " ", $sformatf("%032h", choice_log[k])};
      if (choice_log.size() == 0)
        seen = " none";
      fail($sformatf("%s: evictions match no configuration that the core may hold (seen:%s)", where, seen));
    end else begin
      for (int entry = 0; entry < expect_kind.size(); entry++)
        if (expect_kind[entry] == KIND_CHOICE && expect_slot[entry] == slot && expect_index[entry] == found)
          expect_done[entry] = 1'b1;
      choice_made[slot] = 1'b1;
      choice_taken[slot] = found;
      $display("%s: core holds VOXEL_SHIFT %0d, DOT_MIN %03h (%0d evictions, %0d configurations allowed)", where,
               found >> 12, found & 12'hfff, choice_log.size(), alternatives.size());
    end
    choice_log.delete();
  endtask

  function automatic int entry_state(int entry);
    int slot;
    int index;
    slot = expect_slot[entry];
    index = expect_index[entry];
    case (expect_kind[entry])
      KIND_REQUIRED: return STATE_REQUIRED;
      KIND_BEFORE: return !boundary_known[slot] ? STATE_EXCLUDED : (index < boundary[slot] ? STATE_REQUIRED : STATE_EXCLUDED);
      KIND_AFTER: return !boundary_known[slot] ? STATE_EXCLUDED : (index >= boundary[slot] ? STATE_REQUIRED : STATE_EXCLUDED);
      KIND_OPTIONAL: return !boundary_known[slot] ? STATE_OPTIONAL : (index < boundary[slot] ? STATE_OPTIONAL : STATE_EXCLUDED);
      KIND_SETTLED: begin
        if (!boundary_known[slot])
          return STATE_OPTIONAL;
        if (index >= boundary[slot])
          return STATE_EXCLUDED;
        if (point_accept[index] >= 0 && point_accept[index] + SETTLE_CYCLES <= reset_cycle[slot])
          return STATE_REQUIRED;
        return STATE_OPTIONAL;
      end
      KIND_EXACT: return (boundary_known[slot] && boundary[slot] == index) ? STATE_REQUIRED : STATE_EXCLUDED;
      KIND_CHOICE: return (choice_made[slot] && choice_taken[slot] == index) ? STATE_REQUIRED : STATE_EXCLUDED;
      default: return STATE_EXCLUDED;
    endcase
  endfunction

  function automatic int find_entry(logic [127:0] data);
    int candidates [$];
    if (!by_data.exists(data))
      return -1;
    candidates = by_data[data];
    foreach (candidates[k]) begin
      int entry;
      int walk;
      bit blocked;
      entry = candidates[k];
      if (expect_done[entry] || entry_state(entry) == STATE_EXCLUDED)
        continue;
      walk = group_head[expect_group[entry]];
      blocked = 0;
      while (walk != entry && walk >= 0) begin
        if (!expect_done[walk] && entry_state(walk) == STATE_REQUIRED) begin
          blocked = 1;
          break;
        end
        walk = expect_next[walk];
      end
      if (!blocked)
        return entry;
    end
    return -1;
  endfunction

  function automatic int first_missing(int below);
    for (int entry = 0; entry < expect_kind.size(); entry++)
      if (!expect_done[entry] && entry_state(entry) == STATE_REQUIRED && expect_index[entry] < below)
        return entry;
    return -1;
  endfunction

  task automatic check_evictions(int below, string where);
    int entry;
    entry = first_missing(below);
    if (entry >= 0)
      fail($sformatf("%s: expected eviction %032h (entry %0d, group %0d, point %0d) never seen", where,
                     expect_data[entry], entry, expect_group[entry], expect_index[entry]));
  endtask

  // EVICTION PORT
  int ev_mode = 0;                 // 0 high, 1 random, 2 low
  int ev_percent = 100;
  int evictions_seen = 0;
  int evictions_since_reset = 0;
  longint last_ev_valid = 0;
  bit power_up = 1'b1;             // first reset of the run, from an unknown state

  // A transfer may still complete on the first three edges after rst_n falls. At
  // power-up it carries whatever the registers started with, so it is not
  // checked against the expected evictions. The reset port rules still close
  // the port from the fourth edge.
  logic ev_checked;
  assign ev_checked = monitors_on && !(power_up && !rst_n);

  always @(posedge clk) begin
    if (ev_checked && ev_valid === 1'b1 && ev_ready === 1'b1 && choice_word(choice_open, ev_data)) begin
      choice_log.push_back(ev_data);
      evictions_seen++;
      evictions_since_reset++;
    end else if (ev_checked && ev_valid === 1'b1 && ev_ready === 1'b1) begin
      int entry;
      entry = find_entry(ev_data);
      if (entry < 0)
        fail($sformatf("eviction %032h is not expected here (unknown, duplicated or out of order in its bucket)",
                       ev_data));
      else begin
        expect_done[entry] = 1'b1;
        group_head[expect_group[entry]] = expect_next[entry];
        evictions_seen++;
        evictions_since_reset++;
      end
    end
    if (ev_valid === 1'b1)
      last_ev_valid <= cycle;
    case (ev_mode)
      0: ev_ready <= 1'b1;
      1: ev_ready <= random_below(100) < ev_percent;
      default: ev_ready <= 1'b0;
    endcase
  end

  // POINT PORT
  int feed_next = 0;
  int feed_end = 0;
  bit feed_enable = 1;
  int gap_count = 0;
  int accepted = 0;
  int accepted_since_reset = 0;
  longint last_accept = 0;
  bit measure = 0;
  int measure_count = 0;
  realtime measure_first = 0;
  realtime measure_last = 0;
  int measure_skip = 0;            // transfers left out at the start of a window
  int jump_to = -1;
  int jump_slot = 0;

  always @(posedge clk) begin
    bit transfer;
    transfer = pt_valid && pt_ready === 1'b1;
    if (transfer) begin
      point_accept[feed_next] = longint'(cycle);
      feed_next++;
      accepted++;
      accepted_since_reset++;
      last_accept <= cycle;
      if (measure && measure_skip > 0) begin
        measure_skip--;
      end else if (measure) begin
        if (measure_count == 0)
          measure_first = $realtime;
        measure_last = $realtime;
        measure_count++;
      end
    end
    if (jump_to >= 0) begin
      boundary[jump_slot] = feed_next;
      boundary_known[jump_slot] = 1'b1;
      feed_next = jump_to;
      jump_to = -1;
      gap_count = 0;
      if (pt_valid && !transfer && feed_next < feed_end) begin
        pt_data <= point_data[feed_next];
      end else if (pt_valid && !transfer) begin
        pt_valid <= 1'b0;
      end
    end
    if (!pt_valid || transfer) begin
      if (feed_enable && feed_next < feed_end) begin
        if (gap_count < point_gap[feed_next]) begin
          gap_count++;
          pt_valid <= 1'b0;
        end else begin
          pt_valid <= 1'b1;
          pt_data <= point_data[feed_next];
          gap_count = 0;
        end
      end else begin
        pt_valid <= 1'b0;
      end
    end
  end

  // RESET PORT RULES
  int core_reset_edges = 0;
  int edge3_points = 0;
  int edge3_evictions = 0;
  int edge3_frames = 0;
  int core_release_edges = 1000000;
  bit core_ready_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_ready_seen = 0;
      // A port is 0 from the third edge on, so the last transfer can complete on that edge itself.
      if (monitors_on && core_reset_edges >= 4 && (pt_ready === 1'b1 || ev_valid === 1'b1))
        fail($sformatf("port open at clk edge %0d after rst_n fell (pt_ready %b, ev_valid %b)", core_reset_edges,
                       pt_ready, ev_valid));
      // With scan_mode the synchronizer is bypassed, so the ports close from the first edge.
      if (monitors_on && scan_mode && core_reset_edges >= 1 && (pt_ready !== 1'b0 || ev_valid !== 1'b0))
        fail($sformatf("scan mode: port open at clk edge %0d after rst_n fell (pt_ready %b, ev_valid %b)",
                       core_reset_edges, pt_ready, ev_valid));
      if (monitors_on && core_reset_edges == 3 && pt_valid && pt_ready === 1'b1)
        edge3_points++;
      if (monitors_on && core_reset_edges == 3 && ev_valid === 1'b1 && ev_ready === 1'b1)
        edge3_evictions++;
    end else begin
      core_reset_edges = 0;
      if (core_release_edges < 1000000)
        core_release_edges++;
      if (monitors_on && pt_ready === 1'b1 && !core_ready_seen && core_release_edges < 256)
        fail($sformatf("pt_ready rose %0d edges after the core reset, before the map could be cleared",
                       core_release_edges));
      if (pt_ready === 1'b1)
        core_ready_seen = 1;
    end
    if (monitors_on && (pt_ready === 1'bx || ev_valid === 1'bx))
      fail("pt_ready or ev_valid unknown");
  end

  // RING PORT
  typedef struct {
    bit valid;
    bit write;
    bit ack;
    logic [15:0] addr;
    logic [31:0] data;
    bit check;
    logic [31:0] expect_value;
    int id;
  } frame_t;

  frame_t ring_queue [$];
  frame_t ring_flight [$];         // sent frames, oldest first, with the edge they were sampled on
  longint ring_flight_edge [$];
  bit ring_noise = 0;
  int ring_edge = 0;
  int ring_reset_edges = 0;
  int ring_release_edges = 1000000;
  int ring_history_reset [int];
  int ring_history_release [int];
  logic [31:0] ring_result [int];
  bit ring_result_done [int];
  int ring_next_id = 1;
  realtime ring_last_send = 0;

  function automatic frame_t noise_frame();
    frame_t frame;
    logic [7:0] node;
    node = 8'(random_word());
    if (node == NODE)
      node = node ^ 8'h01;
    frame.valid = 1;
    frame.write = random_word() % 2;
    frame.ack = random_word() % 2;
    frame.addr = {node, 8'(random_word())};
    frame.data = random_word();
    frame.check = 0;
    frame.expect_value = 0;
    frame.id = 0;
    return frame;
  endfunction

  always @(posedge ring_clk) begin
    frame_t frame;
    bit any;
    ring_edge++;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_release_edges = 0;
    end else begin
      ring_reset_edges = 0;
      if (ring_release_edges < 1000000)
        ring_release_edges++;
    end
    ring_history_reset[ring_edge] = ring_reset_edges;
    ring_history_release[ring_edge] = ring_release_edges;
    if (ring_history_reset.exists(ring_edge - 16)) begin
      ring_history_reset.delete(ring_edge - 16);
      ring_history_release.delete(ring_edge - 16);
    end

    // output check for the frame sampled two edges ago
    if (monitors_on) begin
      if (ring_reset_edges >= 4 && ring_out_valid === 1'b1)
        fail($sformatf("ring_out_valid high at ring_clk edge %0d after ring_rst_n fell", ring_reset_edges));
      if (scan_mode && ring_reset_edges >= 1 && ring_out_valid !== 1'b0)
        fail($sformatf("scan mode: ring_out_valid %b at ring_clk edge %0d after ring_rst_n fell", ring_out_valid,
                       ring_reset_edges));
      if (ring_reset_edges == 3 && ring_out_valid === 1'b1)
        edge3_frames++;
      if (ring_flight.size() > 0 && ring_flight_edge[0] == ring_edge - 2) begin
        frame_t sent;
        int sampled;
        bit maybe;
        bit dropped;
        sent = ring_flight.pop_front();
        sampled = int'(ring_flight_edge.pop_front());
        dropped = ring_history_reset[sampled] >= 4 || ring_reset_edges >= 4;
        maybe = ring_history_reset[sampled] > 0 || ring_history_reset[sampled + 1] > 0 || ring_reset_edges > 0 ||
                ring_history_release[sampled] <= 2;
        if (dropped) begin
          if (ring_out_valid === 1'b1)
            fail($sformatf("frame %04h sent during the ring reset left the node", sent.addr));
        end else if (ring_out_valid !== 1'b1) begin
          if (!maybe)
            fail($sformatf("frame %04h (write %0d) did not leave two ring cycles later", sent.addr, sent.write));
        end else begin
          bit own;
          own = sent.addr[15:8] == NODE;
          if (ring_out_addr !== sent.addr || ring_out_write !== sent.write || ring_out_ack !== (own ? 1'b1 : sent.ack))
            fail($sformatf("frame %04h left as addr %04h write %b ack %b", sent.addr, ring_out_addr, ring_out_write,
                           ring_out_ack));
          if ((!own || sent.write) && ring_out_data !== sent.data)
            fail($sformatf("frame %04h data %08h left as %08h", sent.addr, sent.data, ring_out_data));
          if (own && !sent.write && sent.check && ring_out_data !== sent.expect_value)
            fail($sformatf("register %02h read %08h, expected %08h", sent.addr[7:0], ring_out_data,
                           sent.expect_value));
          if (sent.id != 0) begin
            ring_result[sent.id] = ring_out_data;
            ring_result_done[sent.id] = 1;
          end
        end
        if (sent.id != 0 && !ring_result_done.exists(sent.id)) begin
          ring_result[sent.id] = 'x;
          ring_result_done[sent.id] = 1;
        end
      end else if (ring_out_valid === 1'b1 && ring_reset_edges == 0 && ring_history_release[ring_edge] > 4)
        fail($sformatf("ring_out_valid with no frame sent two cycles earlier (addr %04h)", ring_out_addr));
    end else begin
      ring_flight.delete();
      ring_flight_edge.delete();
    end

    // drive the next frame
    any = 0;
    if (ring_queue.size() > 0) begin
      frame = ring_queue.pop_front();
      any = 1;
    end else if (ring_noise) begin
      frame = noise_frame();
      any = 1;
    end
    if (any) begin
      ring_in_valid <= 1'b1;
      ring_in_write <= frame.write;
      ring_in_ack <= frame.ack;
      ring_in_addr <= frame.addr;
      ring_in_data <= frame.data;
      ring_flight.push_back(frame);
      ring_flight_edge.push_back(ring_edge + 1);
      ring_last_send = $realtime;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_write <= 1'($urandom_range(0, 1));
      ring_in_addr <= 16'($urandom_range(0, 65535));
    end
  end

  task automatic ring_send(bit write, logic [7:0] node, logic [7:0] register, logic [31:0] data, bit check,
                           logic [31:0] expect_value, output int id);
    frame_t frame;
    frame.valid = 1;
    frame.write = write;
    frame.ack = 0;
    frame.addr = {node, register};
    frame.data = data;
    frame.check = check;
    frame.expect_value = expect_value;
    frame.id = ring_next_id++;
    id = frame.id;
    ring_queue.push_back(frame);
  endtask

  task automatic ring_wait(int id, output logic [31:0] value);
    int guard;
    guard = 0;
    while (!ring_result_done.exists(id)) begin
      @(posedge ring_clk);
      guard++;
      if (guard > 200)
        fail($sformatf("ring frame %0d never returned", id));
    end
    value = ring_result[id];
  endtask

  task automatic ring_write(logic [7:0] register, logic [31:0] data);
    int id;
    logic [31:0] value;
    ring_send(1, NODE, register, data, 0, 0, id);
    ring_wait(id, value);
  endtask

  task automatic ring_read(logic [7:0] register, output logic [31:0] value);
    int id;
    ring_send(0, NODE, register, $urandom, 0, 0, id);
    ring_wait(id, value);
    if ($isunknown(value))
      fail($sformatf("read of register %02h did not return", register));
  endtask

  task automatic ring_expect(logic [7:0] register, logic [31:0] expect_value);
    int id;
    logic [31:0] value;
    ring_send(0, NODE, register, $urandom, 1, expect_value, id);
    ring_wait(id, value);
    if (value !== expect_value)
      fail($sformatf("register %02h read %08h, expected %08h", register, value, expect_value));
  endtask

  // COMMON STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ready(int limit);
    int guard;
    guard = 0;
    while (pt_ready !== 1'b1) begin
      @(posedge clk);
      guard++;
      if (guard > limit)
        fail($sformatf("pt_ready stayed low for %0d cycles", limit));
    end
  endtask

  task automatic feed(int first, int last);
    feed_next = first;
    feed_end = last;
    gap_count = 0;
  endtask

  task automatic wait_accepted(int limit);
    longint start;
    start = cycle;
    while (feed_next < feed_end || pt_valid) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("points not taken: %0d of %0d after %0d cycles", feed_next, feed_end, limit));
    end
  endtask

  task automatic wait_quiet();
    longint start;
    wait_accepted(200000);
    start = cycle;
    while (cycle - last_accept < 100 || cycle - last_ev_valid < 60) begin
      @(posedge clk);
      if (cycle - start > 100000)
        fail("eviction stream never went quiet");
    end
  endtask

  task automatic wait_config();
    logic [31:0] status;
    int guard;
    #(1200.0);
    guard = 0;
    ring_read(REG_STATUS, status);
    while (status[9]) begin
      guard++;
      if (guard > 50)
        fail("STATUS.SENDING stays set");
      #(200.0);
      ring_read(REG_STATUS, status);
    end
    if (!status[8])
      fail("STATUS.READY clear after a configuration");
    #(100.0);
  endtask

  task automatic flush_map();
    longint start;
    int write_id;
    int read_id;
    logic [31:0] value;

    // CTRL.FLUSH reads 1 in the four frames right after the write. The request rises one ring_clk edge after
    // the write, and its acknowledge needs two more edges through the synchronizer before the sender clears.
    ring_send(1, NODE, REG_CTRL, 32'h1, 0, 0, write_id);
    repeat (4)
      ring_send(0, NODE, REG_CTRL, $urandom, 1, 32'h1, read_id);
    ring_wait(write_id, value);
    start = cycle;
    while (pt_ready === 1'b1) begin
      @(posedge clk);
      if (cycle - start > 3000)
        fail("pt_ready did not fall after CTRL.FLUSH");
    end
    start = cycle;
    while (pt_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 200000)
        fail("flush walk never ended");
    end
    // pt_ready may rise a few cycles before the last walk step issues, since a point taken then still waits
    // in the input stages; the pushes themselves show whether the walk was complete.
    $display("flush: pt_ready low for %0d cycles", cycle - start);
    if (cycle - start < 512 * ways - 16)
      fail($sformatf("flush walk took %0d cycles, less than 512 x WAYS", cycle - start));
    ring_wait(read_id, value);
    wait_quiet();
    #(100.0);
    ring_expect(REG_CTRL, 0);
  endtask

  task automatic check_counters(int accepted_value, int fused_value, int inserted_value, int evicted_value,
                                int flushes_value);
    #(1200.0);
    ring_expect(REG_ACCEPTED, accepted_value);
    ring_expect(REG_FUSED, fused_value);
    ring_expect(REG_INSERTED, inserted_value);
    ring_expect(REG_EVICTED, evicted_value);
    ring_expect(REG_STATUS, 32'h100 | flushes_value);
  endtask

  task automatic start_run(real reset_ns);
    logic [31:0] id;
    #(20.0);
    monitors_on = 1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    power_up = 1'b0;
    repeat (4) @(posedge ring_clk);
    ring_read(REG_ID, id);
    if (id[31:8] !== 24'h534601 || id[7:0] < 3 || id[7:0] > 5)
      fail($sformatf("ID reads %08h", id));
    ways = int'(id[7:0]);
    load_case();
    wait_ready(5000);
  endtask

  task automatic figure(string name, real limit);
    real value;
    if (measure_count < 2 || measure_last <= measure_first)
      fail($sformatf("no acceptance window for %s", name));
    value = (measure_count - 1) / (measure_last - measure_first) * 1000.0;
    $display("FIGURE %s %0.1f", name, value);
    if (value < limit)
      fail($sformatf("%s %0.1f below %0.0f", name, value, limit));
  endtask

  task automatic measure_range(int first, int last);
    measure_count = 0;
    measure = 1;
    feed(first, last);
    wait_accepted(100000);
    measure = 0;
  endtask

  // core reset in mid-stream; the bench moves its stream to the next segment once the port has closed
  task automatic core_reset(int slot, int next, int next_end, real length_ns, bit with_ring);
    @(posedge clk);
    #(period_ns * (0.05 + 0.9 * random_below(100) / 100.0));
    rst_n = 1'b0;
    if (with_ring)
      ring_rst_n = 1'b0;
    reset_cycle[slot] = cycle;
    repeat (3) @(posedge clk);
    jump_slot = slot;
    jump_to = next;
    feed_end = next_end;
    @(posedge clk);
    #(length_ns - 4 * period_ns);
    #(period_ns * random_below(100) / 100.0);
    rst_n = 1'b1;
    if (with_ring)
      ring_rst_n = 1'b1;
    accepted_since_reset = 0;
    evictions_since_reset = 0;
    wait_ready(5000);
  endtask

  task automatic ring_reset(real length_ns);
    @(posedge ring_clk);
    #(ring_period_ns * (0.05 + 0.9 * random_below(100) / 100.0));
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  // A ring reset whose second ring_clk edge samples a write for this node. The frame arrives while the reset
  // is asserted, so it is dropped and must change nothing, in the ring registers or in the core.
  task automatic ring_reset_with_write(real length_ns, logic [7:0] register, logic [31:0] data);
    frame_t frame;
    @(posedge ring_clk);
    #(ring_period_ns * (0.05 + 0.9 * random_below(100) / 100.0));
    if (ring_queue.size() != 0)
      fail("ring frames still queued at a ring reset");
    ring_rst_n = 1'b0;
    frame.valid = 1;
    frame.write = 1;
    frame.ack = 0;
    frame.addr = {NODE, register};
    frame.data = data;
    frame.check = 0;
    frame.expect_value = 0;
    frame.id = 0;
    ring_queue.push_back(frame);
    #(length_ns);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic finish_run();
    check_evictions(1 << 30, "end of run");
    for (int entry = 0; entry < expect_kind.size(); entry++)
      if (expect_kind[entry] == KIND_CHOICE && !choice_made[expect_slot[entry]])
        fail($sformatf("configuration choice %0d of the case file was never checked", expect_slot[entry]));
    if (!failed) begin
      $display("evictions checked: %0d, points accepted: %0d", evictions_seen, accepted);
      $display("transfers on the third edge of a reset: %0d points, %0d evictions, %0d ring frames", edge3_points,
               edge3_evictions, edge3_frames);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // LONG pt_ready LOW STRETCHES
  int low_run = 0;
  int low_start_accepted = 0;
  int low_min = 1000;
  int low_slot = -1;
  int config_low_hits = 0;
  int config_low_first = -1;
  int config_window_low = -1;
  int config_window_high = -1;

  // A walk's pushes can leave before the stretch is long enough to be told from a hold-queue stall, so the
  // boundary is set when pt_ready falls and withdrawn if it rises again too soon.
  bit low_settled = 0;

  always @(posedge clk) begin
    if (rst_n && monitors_on && pt_ready === 1'b0) begin
      if (low_run == 0)
        low_start_accepted = feed_next;
      low_run++;
      if (low_slot >= 0 && !low_settled) begin
        boundary[low_slot] = low_start_accepted;
        boundary_known[low_slot] = 1'b1;
        if (low_run == low_min)
          low_settled = 1;
      end
      if (config_window_low >= 0 && low_run == 12 && pt_valid && low_start_accepted >= config_window_low &&
          low_start_accepted <= config_window_high) begin
        config_low_hits++;
        if (config_low_first < 0)
          config_low_first = low_start_accepted;
      end
    end else begin
      if (low_slot >= 0 && !low_settled && low_run > 0)
        boundary_known[low_slot] = 1'b0;
      low_run = 0;
    end
  end

  // RUNS
  task automatic run_workload();
    start_run(100.0);
    ev_mode = 1;
    ev_percent = 95;
    measure_range(0, meta[0]);
    wait_quiet();
    figure("mpoints_per_s", 250.0);
    check_evictions(meta[0], "workload stream");
    flush_map();
    check_counters(meta[1], meta[2], meta[3], meta[4], meta[5]);
  endtask

  task automatic run_rate();
    start_run(100.0);
    ev_mode = 0;
    feed(0, meta[0]);
    wait_quiet();
    // The input buffer and hold queue take the first points of the window at one a cycle, so the rate is
    // measured after them.
    measure_skip = 20;
    measure_range(meta[0], meta[1]);
    wait_quiet();
    figure("samebank_mpoints_per_s", 533.0);
    check_evictions(meta[1], "same-bank part");
    measure_range(meta[1], meta[2]);
    wait_quiet();
    figure("alternating_mpoints_per_s", 1066.0);
    check_evictions(meta[2], "alternating part");
    flush_map();
  endtask

  task automatic run_hazard();
    start_run(100.0);
    ev_mode = 0;
    feed(0, meta[0]);
    wait_quiet();
    check_evictions(meta[0], "pairs and clusters");
    flush_map();
  endtask

  task automatic run_evict();
    int pairs;
    int throttled;
    start_run(100.0);
    ev_mode = 0;
    feed(0, meta[0]);
    wait_quiet();
    check_evictions(meta[0], "victim cases");
    pairs = meta[2];
    feed(meta[0], meta[1]);
    throttled = 0;
    for (int i = 0; i < pairs; i++) begin
      ev_mode = 2;
      for (int k = 0; k < meta[3 + 2 * i]; k++) begin
        @(posedge clk);
        if (pt_valid && pt_ready === 1'b0)
          throttled++;
      end
      ev_mode = 0;
      cycles(meta[4 + 2 * i]);
    end
    ev_mode = 1;
    ev_percent = 70;
    wait_quiet();
    if (throttled < 100)
      fail($sformatf("spill stall did not throttle pt_ready (%0d cycles)", throttled));
    check_evictions(meta[1], "bulk replacement");
    ev_mode = 1;
    ev_percent = 50;
    flush_map();
  endtask

  task automatic run_flush();
    int window_start;
    int window;
    int stall_start;
    int held;
    start_run(100.0);
    window_start = meta[0];
    window = meta[1];
    stall_start = meta[3];
    ev_mode = 0;

    // part 1: flush with points arriving
    low_slot = 0;
    low_min = 1000;
    feed(0, meta[2]);
    while (feed_next < window_start)
      @(posedge clk);
    ring_write(REG_CTRL, 32'h1);
    wait_accepted(100000);
    wait_quiet();
    if (!low_settled)
      fail("no flush walk seen in part 1");
    $display("flush boundary at point %0d, window %0d to %0d", boundary[0], window_start, window_start + window);
    if (boundary[0] < window_start || boundary[0] > window_start + window)
      fail($sformatf("flush boundary %0d outside the window %0d to %0d", boundary[0], window_start,
                     window_start + window));
    low_slot = -1;
    flush_map();
    check_evictions(meta[2], "flush with points arriving");

    // part 2: spill path stalled until the credit runs out
    feed(meta[2], stall_start);
    wait_quiet();
    ev_mode = 2;
    cycles(4);
    feed(stall_start, meta[4]);
    begin
      int low;
      longint start;
      low = 0;
      start = cycle;
      while (low < 100) begin
        @(posedge clk);
        low = (pt_ready === 1'b0 && pt_valid) ? low + 1 : 0;
        if (cycle - start > 20000)
          fail("pt_ready never fell with the spill path stalled");
      end
    end
    feed_enable = 0;
    held = feed_next;
    boundary[1] = feed_next;
    boundary_known[1] = 1'b1;
    $display("credit ran out after point %0d (window %0d to %0d)", feed_next, meta[5], meta[6]);
    if (feed_next < meta[5] || feed_next > meta[6])
      fail($sformatf("credit ran out at point %0d, outside %0d to %0d", feed_next, meta[5], meta[6]));
    ring_write(REG_CTRL, 32'h1);
    cycles(400);
    if (feed_next != held)
      fail("a point was taken while the spill path stalled");
    ev_mode = 0;
    feed_enable = 1;
    wait_accepted(100000);
    wait_quiet();
    flush_map();
  endtask

  logic [7:0] unused_registers [8] = '{8'h05, 8'h06, 8'h07, 8'h0c, 8'h10, 8'h44, 8'h80, 8'hff};

  task automatic run_ring();
    int window_start;
    int window_end;
    int count;
    logic [31:0] previous;
    logic [31:0] value;
    start_run(100.0);
    window_start = meta[0];
    window_end = meta[1];
    count = meta[2];
    ev_mode = 0;
    ring_noise = 1;
    #(1200.0);

    // registers at reset
    ring_expect(REG_ID, 32'h5346_0100 | ways);
    ring_expect(REG_CTRL, 0);
    ring_expect(REG_VOXEL_SHIFT, 7);
    ring_expect(REG_DOT_MIN, 32'h5a8);
    ring_expect(REG_STATUS, 32'h100);
    ring_expect(REG_ACCEPTED, 0);
    ring_expect(REG_FUSED, 0);
    ring_expect(REG_INSERTED, 0);
    ring_expect(REG_EVICTED, 0);
    for (int k = 0; k < 8; k++) begin
      ring_write(unused_registers[k], 32'hffff_ffff);
      ring_expect(unused_registers[k], 0);
    end

    // read-only registers ignore writes, unused bits read 0
    ring_write(REG_ID, 32'h0);
    ring_write(REG_STATUS, 32'hffff_ffff);
    ring_write(REG_ACCEPTED, 32'h1234_5678);
    ring_write(REG_EVICTED, 32'h1234_5678);
    ring_expect(REG_ID, 32'h5346_0100 | ways);
    ring_write(REG_VOXEL_SHIFT, 32'hffff_fff7);
    ring_write(REG_DOT_MIN, 32'hffff_f5a8);
    ring_expect(REG_VOXEL_SHIFT, 7);
    ring_expect(REG_DOT_MIN, 32'h5a8);
    begin
      int id;
      ring_send(1, 8'h52, REG_VOXEL_SHIFT, 32'h3, 0, 0, id);
      ring_send(1, 8'h54, REG_DOT_MIN, 32'h3, 0, 0, id);
      ring_send(0, 8'h52, REG_ID, 32'hdead_beef, 0, 0, id);
    end
    ring_expect(REG_VOXEL_SHIFT, 7);
    ring_expect(REG_DOT_MIN, 32'h5a8);
    wait_config();
    ring_expect(REG_ACCEPTED, 0);
    ring_expect(REG_STATUS, 32'h100);

    // configuration change in mid-traffic, with counters read on the way
    ev_mode = 1;
    ev_percent = 90;
    config_window_low = window_start;
    config_window_high = window_end;
    feed(0, count);
    previous = 0;
    while (feed_next < window_start) begin
      ring_read(REG_ACCEPTED, value);
      if (value < previous || value > count)
        fail($sformatf("ACCEPTED went from %0d to %0d", previous, value));
      previous = value;
    end
    begin
      int id;
      ring_send(1, NODE, REG_VOXEL_SHIFT, meta[3], 0, 0, id);
      ring_send(1, NODE, REG_DOT_MIN, meta[4], 0, 0, id);
    end
    while (feed_next < count) begin
      ring_read(REG_ACCEPTED, value);
      if (value < previous || value > count)
        fail($sformatf("ACCEPTED went from %0d to %0d", previous, value));
      previous = value;
    end
    wait_quiet();
    $display("configuration boundary at point %0d (%0d long stalls), window %0d to %0d", config_low_first,
             config_low_hits, window_start, window_end);
    if (config_low_hits == 0)
      fail("no configuration drain inside the window");
    ring_expect(REG_VOXEL_SHIFT, meta[3]);
    ring_expect(REG_DOT_MIN, meta[4]);
    check_counters(meta[5], meta[6], meta[7], meta[8], 0);
    check_evictions(count, "traffic");
    flush_map();
    check_counters(meta[5], meta[6], meta[7], meta[9], meta[10]);
    ring_noise = 0;
  endtask

  task automatic run_reset_core();
    int segment1;
    int switch_point;
    int segment2;
    int count;
    start_run(100.0);
    segment1 = meta[0];
    switch_point = meta[1];
    segment2 = meta[2];
    count = meta[3];
    ring_write(REG_VOXEL_SHIFT, 6);
    wait_config();
    ev_mode = 1;
    ev_percent = 80;

    // odd number of writes, then a core reset in mid-traffic
    feed(0, segment1);
    while (feed_next < 200)
      @(posedge clk);
    fork
      core_reset(0, segment1, switch_point, 80.0, 0);
      begin
        repeat (6) ring_expect(REG_VOXEL_SHIFT, 6);
      end
    join
    ring_expect(REG_VOXEL_SHIFT, 6);
    wait_accepted(100000);
    wait_quiet();
    check_evictions(switch_point, "after the first core reset");

    // even number of writes, then a core reset in mid-traffic
    ring_write(REG_VOXEL_SHIFT, 5);
    ring_write(REG_DOT_MIN, 32'h300);
    wait_config();
    feed(switch_point, segment2);
    while (feed_next < switch_point + 120)
      @(posedge clk);
    core_reset(1, segment2, count, 80.0, 0);
    ring_expect(REG_VOXEL_SHIFT, 5);
    ring_expect(REG_DOT_MIN, 32'h300);
    wait_accepted(100000);
    wait_quiet();
    check_counters(meta[4], meta[5], meta[6], meta[7], 0);
    flush_map();
    check_counters(meta[4], meta[5], meta[6], meta[8], meta[9]);

    // a core reset held for longer than the snapshot's age: the last snapshot shows the core in reset, with
    // READY, FLUSHES and the counters at 0
    @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    #(1500.0);
    ring_expect(REG_STATUS, 32'h0);
    ring_expect(REG_ACCEPTED, 32'h0);
    ring_expect(REG_EVICTED, 32'h0);
    rst_n = 1'b1;
    accepted_since_reset = 0;
    evictions_since_reset = 0;
    wait_ready(5000);
    run_scan_resets();
  endtask

  // Both resets in scan mode, taken straight from their ports
  task automatic run_scan_resets();
    scan_mode = 1'b1;
    ev_mode = 0;
    ring_write(REG_VOXEL_SHIFT, meta[10]);
    wait_config();

    // ring reset with frames in flight; the core keeps the shift that it took
    ring_noise = 1;
    repeat (4) @(posedge ring_clk);
    #(ring_period_ns * 0.4);
    ring_rst_n = 1'b0;
    #(50.0);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    ring_noise = 0;
    ring_expect(REG_VOXEL_SHIFT, 7);
    ring_expect(REG_ID, 32'h5346_0100 | ways);
    feed(meta[11], meta[12]);
    wait_quiet();
    check_evictions(meta[12], "scan mode, shift kept over the ring reset");

    // core reset with an eviction waiting and the point port open
    ev_mode = 2;
    feed(meta[12], meta[13]);
    wait_accepted(10000);
    cycles(100);
    if (ev_valid !== 1'b1 || pt_ready !== 1'b1)
      fail("scan mode: no eviction waiting before the core reset");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(50.0);
    rst_n = 1'b1;
    ev_mode = 0;
    wait_ready(5000);
    feed(meta[13], meta[14]);
    wait_quiet();
    check_evictions(meta[14], "scan mode, after the core reset");
    check_counters(meta[15], meta[16], meta[17], meta[18], 0);
    flush_map();
    check_counters(meta[15], meta[16], meta[17], meta[19], meta[20]);
    scan_mode = 1'b0;
  endtask

  task automatic run_reset_ring();
    int count;
    start_run(100.0);
    count = meta[5];
    ring_write(REG_VOXEL_SHIFT, 6);
    wait_config();
    ev_mode = 1;
    ev_percent = 85;
    ring_noise = 1;

    // odd number of writes, then a ring reset in mid-traffic, with a dropped FLUSH write
    feed(meta[0], meta[1]);
    while (feed_next < meta[0] + 250)
      @(posedge clk);
    ring_reset_with_write(80.0, REG_CTRL, 32'h1);
    ring_expect(REG_VOXEL_SHIFT, 7);
    ring_expect(REG_DOT_MIN, 32'h5a8);
    ring_expect(REG_CTRL, 0);
    wait_accepted(100000);
    feed(meta[1], meta[2]);
    wait_quiet();
    check_evictions(meta[2], "core configuration after the first ring reset");

    // even number of writes, then a ring reset in mid-traffic, with a dropped VOXEL_SHIFT write
    ring_write(REG_VOXEL_SHIFT, 5);
    ring_write(REG_DOT_MIN, 32'h300);
    wait_config();
    feed(meta[2], meta[3]);
    while (feed_next < meta[2] + 250)
      @(posedge clk);
    ring_reset_with_write(80.0, REG_VOXEL_SHIFT, 32'h9);
    ring_expect(REG_VOXEL_SHIFT, 7);
    ring_expect(REG_DOT_MIN, 32'h5a8);
    wait_accepted(100000);
    feed(meta[3], meta[4]);
    wait_quiet();
    check_evictions(meta[4], "core configuration after the second ring reset");

    // one write sends the whole set, with the voxel shift back at its default
    ring_write(REG_DOT_MIN, 32'h400);
    wait_config();
    feed(meta[4], count);
    wait_quiet();
    check_counters(meta[6], meta[7], meta[8], meta[9], 0);
    flush_map();
    check_counters(meta[6], meta[7], meta[8], meta[10], meta[11]);
    ring_noise = 0;
  endtask

  task automatic run_reset_edge();
    int resets;
    int final_start;
    int count;
    int segment_start [$];
    start_run(100.0);
    resets = meta[0];
    final_start = meta[1 + 2 * resets];
    count = meta[2 + 2 * resets];
    for (int i = 0; i < resets; i++)
      segment_start.push_back(meta[1 + resets + i]);
    segment_start.push_back(final_start);
    segment_start.push_back(count);
    ring_noise = 1;
    feed(segment_start[0], segment_start[1]);
    for (int i = 0; i < resets; i++) begin
      real offset;
      bit both;
      both = i >= resets - 3;
      ev_mode = 0;
      while (feed_next < segment_start[i] + 40)
        @(posedge clk);
      ev_mode = 2;
      cycles(150);
      if (ev_valid !== 1'b1 || !pt_valid)
        fail("no transfer pending on the point and eviction ports before the reset");

      // assert between edges with a transfer pending on every port
      @(posedge clk);
      offset = period_ns * meta[1 + i] / 100.0;
      #(offset);
      rst_n = 1'b0;
      if (both)
        ring_rst_n = 1'b0;
      ev_mode = 0;
      ev_ready = 1'b1;
      reset_cycle[i] = cycle;
      repeat (3) @(posedge clk);
      jump_slot = i;
      jump_to = segment_start[i + 1];
      feed_end = segment_start[i + 2];
      #(60.0);
      rst_n = 1'b1;
      if (both)
        ring_rst_n = 1'b1;
      wait_ready(5000);
      if (both)
        ring_expect(REG_VOXEL_SHIFT, 7);
    end

    // ring resets alone with a frame in every cycle and the core running
    for (int k = 0; k < 4; k++) begin
      @(posedge ring_clk);
      #(ring_period_ns * (0.15 + 0.2 * k));
      ring_rst_n = 1'b0;
      #(60.0);
      ring_rst_n = 1'b1;
      repeat (2) @(posedge ring_clk);
      ring_expect(REG_VOXEL_SHIFT, 7);
      ring_expect(REG_ID, 32'h5346_0100 | ways);
    end
    wait_quiet();
    flush_map();
    ring_noise = 0;
  endtask

  task automatic run_reset_sweep();
    int core_steps;
    int ring_steps;
    int both_steps;
    int mark;
    start_run(50.0);
    core_steps = meta[0];
    ring_steps = meta[1];
    both_steps = meta[2];
    mark = 3;
    ev_mode = 0;
    feed(0, meta[mark]);
    wait_quiet();
    check_evictions(meta[mark], "probe after the first reset");

    // core reset across the configuration handshake
    for (int k = 0; k < core_steps; k++) begin
      realtime sent;
      logic [31:0] shift;
      logic [31:0] dot;
      int id;
      shift = (k % 2 == 0) ? 6 : 5;
      dot = (k % 2 == 0) ? 32'h5a8 : 32'h300;
      @(posedge ring_clk);
      ring_send(1, NODE, REG_VOXEL_SHIFT, shift, 0, 0, id);
      ring_send(1, NODE, REG_DOT_MIN, dot, 0, 0, id);
      @(posedge ring_clk);
      sent = $realtime;
      #(1.25 * k + 0.1);
      $display("core reset %0d at %0t ns", k, $time);
      rst_n = 1'b0;
      #(50.0);
      rst_n = 1'b1;
      accepted_since_reset = 0;
      wait_ready(5000);
      ring_expect(REG_VOXEL_SHIFT, shift);
      feed(meta[mark + k], meta[mark + k + 1]);
      wait_quiet();
      check_evictions(meta[mark + k + 1], $sformatf("probe after core reset %0d", k));
    end
    #(1200.0);
    ring_expect(REG_ACCEPTED, accepted_since_reset);
    mark += core_steps;

    // ring reset across the configuration and snapshot handshakes
    for (int k = 0; k < ring_steps; k++) begin
      int id;
      @(posedge ring_clk);
      ring_send(1, NODE, REG_VOXEL_SHIFT, ((core_steps - 1) % 2 == 0) ? 6 : 5, 0, 0, id);
      ring_send(1, NODE, REG_DOT_MIN, ((core_steps - 1) % 2 == 0) ? 32'h5a8 : 32'h300, 0, 0, id);
      @(posedge ring_clk);
      #(2.6 * k + 0.1);
      $display("ring reset %0d at %0t ns, %0.1f ns after the configuration frames were driven", k, $time,
               2.6 * k + 0.1 + ring_period_ns);
      ring_rst_n = 1'b0;
      #(50.0);
      ring_rst_n = 1'b1;
      repeat (2) @(posedge ring_clk);
      ring_expect(REG_VOXEL_SHIFT, 7);
      choice_open = k;
      feed(meta[mark + k], meta[mark + k + 1]);
      wait_quiet();
      resolve_choice(k, $sformatf("probe after ring reset %0d", k));
      check_evictions(meta[mark + k + 1], $sformatf("probe after ring reset %0d", k));
    end
    #(1200.0);
    ring_expect(REG_ACCEPTED, accepted_since_reset);
    mark += ring_steps;

    // both resets together
    for (int k = 0; k < both_steps; k++) begin
      int id;
      @(posedge ring_clk);
      ring_send(1, NODE, REG_VOXEL_SHIFT, 5, 0, 0, id);
      @(posedge ring_clk);
      #(10.3 * k + 0.1);
      $display("both resets %0d at %0t ns", k, $time);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      #(50.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      accepted_since_reset = 0;
      wait_ready(5000);
      ring_expect(REG_VOXEL_SHIFT, 7);
      feed(meta[mark + k], meta[mark + k + 1]);
      wait_quiet();
      check_evictions(meta[mark + k + 1], $sformatf("probe after both resets %0d", k));
    end
    #(1200.0);
    ring_expect(REG_ACCEPTED, accepted_since_reset);
    flush_map();
  endtask

  task automatic run_match();
    int phases;
    int count;
    int shift_now;
    int dot_now;
    start_run(100.0);
    phases = meta[0];
    count = meta[1 + phases];
    ev_mode = 0;
    shift_now = 7;
    dot_now = 32'h5a8;
    for (int p = 0; p < phases; p++) begin
      int shift;
      int dot;
      shift = meta[2 + phases + 2 * p];
      dot = meta[3 + phases + 2 * p];
      if (shift != shift_now || dot != dot_now) begin
        ring_write(REG_VOXEL_SHIFT, shift);
        ring_write(REG_DOT_MIN, dot);
        wait_config();
        shift_now = shift;
        dot_now = dot;
      end
      feed(meta[1 + p], (p + 1 < phases) ? meta[2 + p] : count);
      wait_quiet();
    end
    check_evictions(count, "match cases");
    flush_map();
  endtask

  // MAIN
  real limit_us = 400.0;

  initial begin
    #(20.0);
    #(limit_us * 1000.0);
    fail("watchdog");
  end

  initial begin
    $timeformat(-9, 1, "", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 32'h9e37_79b9;
    foreach (test_name[i])
      seed = seed * 31 + test_name[i];
    if (seed == 0)
      seed = 1;
    case (test_name)
      "workload": run_workload();
      "rate": run_rate();
      "hazard": run_hazard();
      "evict": run_evict();
      "flush": run_flush();
      "ring": run_ring();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_edge": run_reset_edge();
      "reset_sweep": run_reset_sweep();
      "match": run_match();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
