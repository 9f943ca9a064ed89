`timescale 1ps / 1ps

module reg_port_timing_tb;

  // TIMES IN PS
  localparam integer REG_PERIOD = 8000;
  localparam integer CLK_PERIOD = 1119;
  localparam integer DRIVE_DELAY = 1000;             // host outputs after its reg_clk edge
  localparam integer CORE_SEEN = 3 * CLK_PERIOD;     // request through the core's synchronizer
  localparam integer CORE_RESET_DELAY = 2500;        // rst_n fall to the core's registers
  localparam integer CORE_RELEASE = 4 * CLK_PERIOD;  // rst_n rise to the first access
  localparam integer RESET_LENGTH = 17900;           // 16 clk periods
  localparam integer ACK_LIMIT = 8;                  // reg_clk cycles from rst_n rising
  localparam integer WAIT_LIMIT = 40;
  localparam integer SERVE_SLOTS = 8;

  // A fall of rst_n up to this long before an edge may still be too late for reg_ack's input
  // at that edge. It covers the reset flop and a few gates at the largest random delays.
  localparam integer SETUP_ALLOWANCE = 200;

  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [31:0] CTRL_BEFORE = 32'h0000000A;
  localparam logic [31:0] CTRL_RESET = 32'h00000010;
  localparam logic [31:0] FIRST_WRITE = 32'h00000007;
  localparam logic [31:0] SECOND_WRITE = 32'h00000005;

  // CLOCK AND PINS
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic request;
  logic write;
  logic [15:0] address;
  logic [31:0] write_data;
  logic acknowledge = 1'b0;
  logic [31:0] read_data = '0;

  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  reg_port_unit dut (
    .reg_clk     (reg_clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .write       (write),
    .address     (address),
    .write_data  (write_data),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  // CORE MODEL
  logic [31:0] ctrl = CTRL_RESET;
  logic request_seen = 1'b0;
  logic core_active = 1'b0;
  integer core_epoch = 0;
  time reset_taken = 0;
  integer serve_count = 0;
  logic served_write [SERVE_SLOTS];
  logic [15:0] served_address [SERVE_SLOTS];
  logic [31:0] served_data [SERVE_SLOTS];
  time served_time [SERVE_SLOTS];

  always @(request)
    request_seen <= #(CORE_SEEN) request;

  // The acknowledge follows the access by one clk period, unless a reset came in between.
  task automatic core_serve();
    integer epoch;
    if (serve_count < SERVE_SLOTS) begin
      served_write[serve_count] = write;
      served_address[serve_count] = address;
      served_data[serve_count] = write_data;
      served_time[serve_count] = $time;
    end
    serve_count = serve_count + 1;
    read_data = address[15:2] == REG_CTRL[15:2] ? ctrl : '0;
    if (write === 1'b1 && address[15:2] == REG_CTRL[15:2])
      ctrl = write_data & 32'h1F;
    epoch = core_epoch;
    #(CLK_PERIOD);
    if (epoch == core_epoch)
      acknowledge = 1'b1;
  endtask

  always @(posedge request_seen or posedge core_active)
    if (request_seen === 1'b1 && core_active === 1'b1 && acknowledge !== 1'b1)
      core_serve();

  always @(negedge request_seen) begin : drop
    integer epoch;
    epoch = core_epoch;
    #(CLK_PERIOD);
    if (epoch == core_epoch)
      acknowledge = 1'b0;
  end

  always @(negedge rst_n) begin
    #(CORE_RESET_DELAY);
    core_epoch = core_epoch + 1;
    core_active = 1'b0;
    acknowledge = 1'b0;
    ctrl = CTRL_RESET;
    reset_taken = $time;
  end

  always @(posedge rst_n) begin
    #(CORE_RELEASE);
    if (rst_n === 1'b1)
      core_active = 1'b1;
  end

  // ERRORS
  integer errors = 0;
  string point_label = "";

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR %s: %s", point_label, message);
  endfunction

  // PIN MONITOR
  // Sampled at each reg_clk edge, as a synchronous host sees the port.
  logic watching = 1'b0;
  logic ack_last = 1'b0;
  logic req_last = 1'b0;
  logic [31:0] rdata_last = '0;
  time edge_last = 0;
  time fall_time = 0;
  time rise_time = 0;
  integer ack_rises = 0;
  time ack_rise_edge [SERVE_SLOTS];

  always @(negedge rst_n)
    fall_time = $time;

  always @(posedge rst_n)
    rise_time = $time;

  always @(posedge reg_clk) begin
    if (watching) begin
      if ((reg_ack !== 1'b0 && reg_ack !== 1'b1) || ^reg_rdata === 1'bx)
        fail($sformatf("reg_ack %b, reg_rdata %h", reg_ack, reg_rdata));
      if (reg_ack === 1'b1 && ack_last === 1'b0) begin
        if (ack_rises < SERVE_SLOTS)
          ack_rise_edge[ack_rises] = edge_last;
        ack_rises = ack_rises + 1;
        if (req_last !== 1'b1)
          fail($sformatf("reg_ack rose at %0d ps with reg_req low", edge_last));
        if (fall_time <= edge_last - SETUP_ALLOWANCE && (rise_time < fall_time || rise_time > edge_last))
          fail($sformatf("reg_ack rose at an edge %0d ps after rst_n fell, with rst_n low", edge_last - fall_time));
      end else if (reg_rdata !== rdata_last)
        fail($sformatf("reg_rdata changed from %h to %h at %0d ps, with no acknowledge rising", rdata_last, reg_rdata, edge_last));
    end
    ack_last = reg_ack;
    req_last = reg_req;
    rdata_last = reg_rdata;
    edge_last = $time;
  end

  // HOST
  task automatic host_access(input logic write_access, input logic [31:0] data, input integer gap,
                             output logic [31:0] result, output time raised, output logic completed);
    integer waited;
    repeat (gap)
      @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_we = write_access;
    reg_addr = REG_CTRL;
    reg_wdata = write_access ? data : '0;
    reg_req = 1'b1;
    raised = $time;
    result = 'x;

    completed = 1'b0;
    waited = 0;
    while (!completed && waited < WAIT_LIMIT) begin
      @(posedge reg_clk);
      waited = waited + 1;
      if (reg_ack === 1'b1) begin
        completed = 1'b1;
        result = reg_rdata;
      end
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    if (!completed)
      return;

    waited = 0;
    do begin
      @(posedge reg_clk);
      waited = waited + 1;
    end while (reg_ack !== 1'b0 && waited < WAIT_LIMIT);
    if (reg_ack !== 1'b0)
      completed = 1'b0;
  endtask

  // TRIAL
  logic first_write;
  logic second_write;
  logic first_done;
  logic second_done;
  logic [31:0] first_result;
  logic [31:0] second_result;
  time first_raised;
  time second_raised;
  time pulse_fall;
  time pulse_rise;
  integer edge_offset = 0;

  // Both resets restart the port and the core, then the host makes two accesses to CTRL. With
  // pulse set, rst_n falls lead ps before the edge at which the first access completes in a
  // trial without reset.
  task automatic run_trial(input integer pattern, input logic pulse, input integer lead);
    first_write = pattern != 0;
    second_write = pattern != 2;

    // RESTART
    watching = 1'b0;
    reg_req = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4)
      @(posedge reg_clk);
    #(2000);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8)
      @(posedge reg_clk);
    ctrl = CTRL_BEFORE;
    serve_count = 0;
    ack_rises = 0;
    pulse_fall = 0;
    pulse_rise = 0;
    @(posedge reg_clk);
    watching = 1'b1;

    // ACCESSES
    fork
      begin
        host_access(first_write, FIRST_WRITE, 0, first_result, first_raised, first_done);
        second_done = 1'b0;
        if (first_done)
          host_access(second_write, SECOND_WRITE, 1, second_result, second_raised, second_done);
      end
      if (pulse) begin
        #(DRIVE_DELAY + edge_offset - lead);
        rst_n = 1'b0;
        pulse_fall = $time;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        pulse_rise = $time;
      end
    join
    repeat (6)
      @(posedge reg_clk);
    watching = 1'b0;
  endtask

  // JUDGEMENT
  // An access completes once, either at its own edge with the state before the reset or after
  // the reset with the state after it. Every acknowledge answers the access that the core made.
  task automatic judge(input integer pattern, input logic pulse, input integer lead, output logic made_before);
    time first_edge;
    time reset_line;
    integer first_early;
    integer first_late;
    integer second_serves;
    logic [31:0] expected;
    made_before = 1'b0;
    if (!first_done || !second_done) begin
      fail($sformatf("access not completed (first %0d, second %0d)", first_done, second_done));
      return;
    end
    if (ack_rises != 2) begin
      fail($sformatf("%0d acknowledges for two accesses", ack_rises));
      return;
    end

    // FIRST ACCESS, BEFORE OR AFTER THE RESET
    first_edge = ack_rise_edge[0];
    made_before = first_edge == first_raised + edge_offset;
    if (!pulse && !made_before)
      fail("first access acknowledged late without a reset");
    if (pulse) begin
      if (!made_before && first_edge <= pulse_rise)
        fail($sformatf("first access acknowledged at an edge %0d ps after rst_n fell", first_edge - pulse_fall));
      if (made_before && lead > SETUP_ALLOWANCE)
        fail("first access acknowledged at its own edge after rst_n fell");
      if (!made_before && lead < 0)
        fail("first access held over a reset that came after its edge");
      if (!made_before && first_edge - pulse_rise > ACK_LIMIT * REG_PERIOD)
        fail($sformatf("held access acknowledged %0d ps after rst_n rose", first_edge - pulse_rise));
    end

    // ACCESSES THE CORE MADE
    reset_line = pulse ? reset_taken : $time;
    first_early = 0;
    first_late = 0;
    second_serves = 0;
    for (integer i = 0; i < serve_count && i < SERVE_SLOTS; i++) begin
      logic is_second;
      logic served_wanted;
      is_second = served_time[i] > second_raised;
      served_wanted = is_second ? served_write[i] === second_write && (!second_write || served_data[i] === SECOND_WRITE)
                                : served_write[i] === first_write && (!first_write || served_data[i] === FIRST_WRITE);
      if (served_address[i] !== REG_CTRL || !served_wanted)
        fail($sformatf("core made %s %h at %0d ps, which the host did not ask for then",
                       served_write[i] ? "a write of" : "a read at", served_write[i] ? served_data[i] : served_address[i],
                       served_time[i]));
      if (is_second)
        second_serves = second_serves + 1;
      else if (served_time[i] < reset_line)
        first_early = first_early + 1;
      else
        first_late = first_late + 1;
    end
    if (made_before && !(first_early == 1 && first_late == 0))
      fail($sformatf("first access acknowledged before the reset, made %0d times before it and %0d after", first_early, first_late));
    if (!made_before && !(first_early <= 1 && first_late == 1))
      fail($sformatf("first access held over the reset, made %0d times before it and %0d after", first_early, first_late));
    if (second_serves != 1)
      fail($sformatf("second access made %0d times", second_serves));

    // VALUES
    if (!first_write) begin
      expected = made_before ? CTRL_BEFORE : CTRL_RESET;
      if (first_result !== expected)
        fail($sformatf("read of CTRL returned %h, expected %h (%s)", first_result, expected, made_before ? "before the reset" : "after it"));
    end
    if (!second_write) begin
      expected = pulse && made_before ? CTRL_RESET : FIRST_WRITE;
      if (second_result !== expected)
        fail($sformatf("read of CTRL after the write returned %h, expected %h", second_result, expected));
    end
    expected = second_write ? SECOND_WRITE : pulse && made_before ? CTRL_RESET : FIRST_WRITE;
    if (ctrl !== expected)
      fail($sformatf("CTRL ends at %h, expected %h", ctrl, expected));
  endtask

  // SWEEP
  function automatic string span(integer low, integer high);
    if (low > high)
      return "none";
    return $sformatf("%0d to %0d", low, high);
  endfunction

  integer early = 300;
  integer late = 200;
  integer step = 1;
  integer points = 0;
  integer failing_points = 0;
  integer failing_low = 0;
  integer failing_high = 0;
  string pattern_name [3] = '{"read then write", "write then write", "write then read"};

  initial begin
    void'($value$plusargs("early=%d", early));
    void'($value$plusargs("late=%d", late));
    void'($value$plusargs("step=%d", step));

    // CALIBRATION
    for (integer pattern = 0; pattern < 3; pattern++) begin
      time offset;
      logic made_before;
      point_label = $sformatf("%s, no reset", pattern_name[pattern]);
      run_trial(pattern, 1'b0, 0);
      if (!first_done || ack_rises < 1) begin
        fail("first access not completed");
        $display("reg_port_timing: no calibration, %0d errors", errors);
        $finish;
      end
      offset = ack_rise_edge[0] - first_raised;
      if (pattern == 0)
        edge_offset = offset;
      else if (offset != edge_offset)
        fail($sformatf("first access completes %0d ps after reg_req, %0d ps in the first pattern", offset, edge_offset));
      judge(pattern, 1'b0, 0, made_before);
    end
    $display("reg_port_timing: an access completes at the edge %0d ps after reg_req rises", edge_offset);

    for (integer pattern = 0; pattern < 3; pattern++) begin
      integer before_low;
      integer before_high;
      integer after_low;
      integer after_high;
      before_low = early + 1;
      before_high = -late - 1;
      after_low = early + 1;
      after_high = -late - 1;
      for (integer lead = -late; lead <= early; lead += step) begin
        integer errors_before;
        logic made_before;
        errors_before = errors;
        point_label = $sformatf("%s, rst_n %0d ps before the edge", pattern_name[pattern], lead);
        run_trial(pattern, 1'b1, lead);
        judge(pattern, 1'b1, lead, made_before);
        points = points + 1;
        if (errors != errors_before) begin
          if (failing_points == 0 || lead < failing_low)
            failing_low = lead;
          if (failing_points == 0 || lead > failing_high)
            failing_high = lead;
          failing_points = failing_points + 1;
        end
        if (made_before) begin
          before_low = lead < before_low ? lead : before_low;
          before_high = lead > before_high ? lead : before_high;
        end else begin
          after_low = lead < after_low ? lead : after_low;
          after_high = lead > after_high ? lead : after_high;
        end
      end
      $display("reg_port_timing: %s: completed before the reset for leads %s ps, after it for %s ps",
               pattern_name[pattern], span(before_low, before_high), span(after_low, after_high));
    end

    if (failing_points != 0)
      $display("reg_port_timing: failing leads from %0d to %0d ps", failing_low, failing_high);
    $display("reg_port_timing: %0d points, %0d failing, %0d errors", points, failing_points, errors);
    $finish;
  end

endmodule
