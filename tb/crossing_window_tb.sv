// Crossing handshakes and ring frames in the cycles around random resets.
`timescale 1ns/1ps

module crossing_window_tb;

  localparam real CLK_PERIOD_NS = 0.938;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 50.0;
  localparam real RESET_MAX_NS = 100.0;
  localparam real GAP_MIN_NS = 60.0;
  localparam real GAP_MAX_NS = 600.0;
  parameter int RESETS = 200;              // of each kind
  localparam real TIME_LIMIT_NS = RESETS * (GAP_MAX_NS + RESET_MAX_NS) + 5000.0;
  localparam int REPORTED = 8;             // FAIL lines printed before counting only

  localparam logic [7:0] NODE = 8'h53;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_VOXEL_SHIFT = 8'h02;
  localparam logic [7:0] REG_DOT_MIN = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ACCEPTED = 8'h08;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         pt_ready;
  logic         ev_valid;
  logic [127:0] ev_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  falcon_sfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pt_valid       (1'b0),
    .pt_ready       (pt_ready),
    .pt_data        (112'd0),
    .ev_valid       (ev_valid),
    .ev_ready       (1'b1),
    .ev_data        (ev_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // RANDOM
  int unsigned seed = 32'h2f6b_91c3;

  function automatic int unsigned random_word();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  function automatic real random_ns(real low, real high);
    return low + (high - low) * real'(random_below(1000001)) / 1000000.0;
  endfunction

  // FAILURES
  localparam int CONFIG_REQ = 0;
  localparam int CONFIG_ACK = 1;
  localparam int SNAPSHOT_REQ = 2;
  localparam int SNAPSHOT_ACK = 3;
  localparam int FRAME = 4;
  localparam int UNKNOWN = 5;

  bit checking = 0;
  int violations = 0;
  int violations_of [6];

  task automatic violation(int check, string text);
    violations++;
    violations_of[check]++;
    if (violations <= REPORTED)
      $display("FAIL %s at %0.3f ns", text, $realtime);
  endtask

  // RING DOMAIN MONITORS
  // Reads in an edge's own time step return the values of the cycle before
  // it, so the values kept from the previous edge belong to two cycles back.
  int config_req_closed = 0;      // a request that could start while closed
  int snapshot_ack_closed = 0;    // an acknowledge that could rise while closed
  int frames_left = 0;
  int frames_dropped = 0;
  logic ring_open_last = 1'b0;
  logic config_req_last = 1'b0;
  logic snapshot_ack_last = 1'b0;
  logic frame_own_last = 1'b0;
  logic frame_access_last = 1'b0;
  logic [15:0] frame_addr_last = '0;

  always @(posedge ring_clk) begin
    logic ring_open;
    logic config_req;
    logic snapshot_ack;
    logic frame_own;
    logic frame_left;
    logic [9:0] controls;         // Icarus misjudges $isunknown of a concatenation, so it is stored first

    ring_open = dut.ring_port_en;
    config_req = dut.u_config_cdc.req;
    snapshot_ack = dut.u_snapshot_cdc.ack;
    frame_own = dut.u_ring_node.frame_valid && dut.u_ring_node.frame_addr[15:8] == NODE;

    if (checking) begin
      controls = {ring_open, config_req, snapshot_ack, dut.u_ring_node.frame_valid, dut.u_ring_node.access,
                  ring_out_valid, dut.u_config_cdc.src_idle, dut.u_config_cdc.src_send, dut.u_snapshot_cdc.req_sync,
                  dut.ring_rst};
      if ($isunknown(controls))
        violation(UNKNOWN, $sformatf("unknown control value %b in the ring domain", controls));

      // crossings
      if (!ring_open_last && !config_req_last && config_req)
        violation(CONFIG_REQ, "u_config_cdc.req rose at a ring_clk edge with the ring port closed");
      if (!ring_open_last && !snapshot_ack_last && snapshot_ack)
        violation(SNAPSHOT_ACK, "u_snapshot_cdc.ack rose at a ring_clk edge with the ring port closed");
      if (!ring_open && dut.u_config_cdc.src_idle && dut.u_config_cdc.src_send && !dut.u_config_cdc.src_rst)
        config_req_closed++;
      if (!ring_open && dut.u_snapshot_cdc.req_sync && !dut.u_snapshot_cdc.ack && !dut.u_snapshot_cdc.dst_rst)
        snapshot_ack_closed++;

      // frames
      if (frame_own_last) begin
        frame_left = ring_out_valid && ring_out_addr == frame_addr_last;
        if (frame_access_last && !frame_left)
          violation(FRAME, $sformatf("frame %04h was executed and did not leave the port", frame_addr_last));
        if (!frame_access_last && frame_left)
          violation(FRAME, $sformatf("frame %04h left the port without being executed", frame_addr_last));
        if (frame_left)
          frames_left++;
        else
          frames_dropped++;
      end
    end

    ring_open_last = ring_open;
    config_req_last = config_req;
    snapshot_ack_last = snapshot_ack;
    frame_own_last = frame_own;
    frame_access_last = dut.u_ring_node.access;
    frame_addr_last = dut.u_ring_node.frame_addr;
  end

  // CORE DOMAIN MONITORS
  int config_ack_closed = 0;
  int snapshot_req_closed = 0;
  logic core_open_last = 1'b0;
  logic config_ack_last = 1'b0;
  logic snapshot_req_last = 1'b0;

  always @(posedge clk) begin
    logic core_open;
    logic config_ack;
    logic snapshot_req;
    logic [5:0] controls;

    core_open = dut.port_en;
    config_ack = dut.u_config_cdc.ack;
    snapshot_req = dut.u_snapshot_cdc.req;

    if (checking) begin
      controls = {core_open, config_ack, snapshot_req, dut.u_config_cdc.req_sync, dut.u_snapshot_cdc.src_idle,
                  dut.rst};
      if ($isunknown(controls))
        violation(UNKNOWN, $sformatf("unknown control value %b in the core domain", controls));

      if (!core_open_last && !config_ack_last && config_ack)
        violation(CONFIG_ACK, "u_config_cdc.ack rose at a clk edge with the core port closed");
      if (!core_open_last && !snapshot_req_last && snapshot_req)
        violation(SNAPSHOT_REQ, "u_snapshot_cdc.req rose at a clk edge with the core port closed");
      if (!core_open && dut.u_config_cdc.req_sync && !dut.u_config_cdc.ack && !dut.u_config_cdc.dst_rst)
        config_ack_closed++;
      if (!core_open && dut.u_snapshot_cdc.src_idle && dut.u_snapshot_cdc.src_send && !dut.u_snapshot_cdc.src_rst)
        snapshot_req_closed++;
    end

    core_open_last = core_open;
    config_ack_last = config_ack;
    snapshot_req_last = snapshot_req;
  end

  // RING TRAFFIC
  // Writes dominate so that a configuration is pending at most ring resets.
  // FLUSH is written rarely, since each flush walks the whole map.
  always @(negedge ring_clk) begin
    int choice;
    logic [7:0] register;
    logic [31:0] data;

    choice = random_below(100);
    data = random_word();
    ring_in_valid <= choice < 85;
    ring_in_ack <= 1'(random_below(2));
    if (choice < 55) begin
      case (random_below(3))
        0: begin
          register = REG_CTRL;
          data = {31'd0, random_below(64) == 0};
        end
        1: register = REG_VOXEL_SHIFT;
        default: register = REG_DOT_MIN;
      endcase
      ring_in_write <= 1'b1;
      ring_in_addr <= {NODE, register};
    end else if (choice < 75) begin
      ring_in_write <= 1'b0;
      ring_in_addr <= {NODE, random_below(2) ? REG_STATUS : REG_ACCEPTED};
    end else begin
      ring_in_write <= 1'(random_below(2));
      ring_in_addr <= {NODE ^ 8'(1 + random_below(255)), 8'(random_word())};
    end
    ring_in_data <= data;
  end

  // RESETS
  int core_resets = 0;
  int ring_resets = 0;

  task automatic reset_loop(bit ring);
    repeat (RESETS) begin
      #(random_ns(GAP_MIN_NS, GAP_MAX_NS));
      if (ring) begin
        ring_rst_n = 1'b0;
        #(random_ns(RESET_MIN_NS, RESET_MAX_NS));
        ring_rst_n = 1'b1;
        ring_resets++;
      end else begin
        rst_n = 1'b0;
        #(random_ns(RESET_MIN_NS, RESET_MAX_NS));
        rst_n = 1'b1;
        core_resets++;
      end
    end
  endtask

  initial begin
    string unexercised;

    if ($value$plusargs("seed=%d", seed) && seed == 0)
      seed = 1;                            // xorshift would stay at zero

    // power-up reset, then the SRAM clear and the first configuration
    #(RESET_MAX_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(600.0);
    checking = 1;

    fork
      reset_loop(0);
      reset_loop(1);
    join
    #(1000.0);
    checking = 0;

    $display("resets core %0d ring %0d", core_resets, ring_resets);
    $display("closed-port cycles config_req %0d config_ack %0d snapshot_req %0d snapshot_ack %0d",
             config_req_closed, config_ack_closed, snapshot_req_closed, snapshot_ack_closed);
    $display("frames for node %02h left %0d dropped %0d", NODE, frames_left, frames_dropped);
    $display("violations config_req %0d config_ack %0d snapshot_req %0d snapshot_ack %0d frame %0d unknown %0d",
             violations_of[CONFIG_REQ], violations_of[CONFIG_ACK], violations_of[SNAPSHOT_REQ],
             violations_of[SNAPSHOT_ACK], violations_of[FRAME], violations_of[UNKNOWN]);
    unexercised = "";
    if (config_req_closed == 0)
      unexercised = {unexercised, " config_req"};
    if (config_ack_closed == 0)
      unexercised = {unexercised, " config_ack"};
    if (snapshot_req_closed == 0)
      unexercised = {unexercised, " snapshot_req"};
    if (snapshot_ack_closed == 0)
      unexercised = {unexercised, " snapshot_ack"};
    if (frames_dropped == 0)
      unexercised = {unexercised, " frames_dropped"};

    if (violations > 0)
      $display("CROSSING-WINDOW FAIL %0d violations", violations);
    else if (unexercised != "")
      $display("CROSSING-WINDOW FAIL closed-port window never exercised for%s", unexercised);
    else
      $display("CROSSING-WINDOW PASS config_req %0d config_ack %0d snapshot_req %0d snapshot_ack %0d",
               config_req_closed, config_ack_closed, snapshot_req_closed, snapshot_ack_closed,
               " frames_dropped %0d", frames_dropped);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $display("CROSSING-WINDOW FAIL simulation time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $finish;
  end

endmodule
