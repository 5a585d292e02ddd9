// JTAG driver

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam real TCK_PERIOD_NS = 10.0;

  // Track clk for the phase of tck edges against it
  realtime clk_rise_time = 0.0;
  realtime clk_rise_previous = 0.0;

  always @(posedge clk) begin
    clk_rise_previous = clk_rise_time;
    clk_rise_time = $realtime;
  end

  // Phase of clk at a time, 0 at its rising edge and below 1
  function automatic real clk_phase_at(realtime when);
    real period;
    real since;
    period = clk_rise_time - clk_rise_previous;
    since = when - clk_rise_time;
    return (since - period * $floor(since / period)) / period;
  endfunction

  // Drive tms and tdi on the falling edge and take tdo before the rising edge
  task automatic tap_step(bit mode_select, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode_select;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift from Run-Test/Idle and back, least significant bit first
  task automatic tap_shift(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Shift in two parts with a stay in Pause-DR or Pause-IR between them
  task automatic tap_shift_paused(bit instruction, int length, int split, logic [63:0] data_in,
                                  output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == split - 1 || i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (i == split - 1) begin
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
      end
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Leave Capture-IR or Capture-DR for Exit1 at once and update without a shift
  task automatic tap_update_unshifted(bit instruction);
    bit unused;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // Go from Capture through Exit1, Pause and Exit2 before the first shift
  task automatic tap_shift_from_pause(bit instruction, int length, logic [63:0] data_in,
                                      output logic [63:0] data_out);
    bit unused;
    bit bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction)
      tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, {60'h0, code}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  // Allow rsp_ready to stay low from the request until shortly after it ends
  task automatic mbist_control(int group, bit request);
    logic [63:0] unused;
    if (request)
      rsp_hold_allowed = 1'b1;
    tap_instruction(IR_MBIST_CONTROL);
    tap_data(2, {62'h0, group[0], request}, unused);
    if (!request) begin
      wait_cycles(20);
      rsp_hold_allowed = 1'b0;
    end
  endtask

  task automatic mbist_status(output logic [11:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(12, 64'h0, captured);
    status = captured[11:0];
  endtask

  // Scan MBIST_STATUS after a number of tck cycles in Run-Test/Idle
  // The scan starts in Run-Test/Idle or in Update-DR and stops in Update-DR,
  // so the caller must follow it at once with another poll or with
  // tap_leave_update. An idle count of 0 after Update-DR goes straight to
  // Select-DR-Scan, which puts successive captures 16 to 19 tck apart.
  bit tap_in_update = 1'b0;

  task automatic tap_status_poll(int idle, output logic [11:0] status, output realtime capture_time);
    bit unused;
    bit bit_out;
    status = '0;
    if (tap_in_update && idle > 0) begin
      tap_step(1'b0, 1'b0, unused);
      idle--;
    end
    repeat (idle)
      tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_time = $realtime;
    for (int i = 0; i < 12; i++) begin
      tap_step(i == 11, 1'b0, bit_out);
      status[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_in_update = 1'b1;
  endtask

  task automatic tap_leave_update();
    bit unused;
    if (tap_in_update)
      tap_step(1'b0, 1'b0, unused);
    tap_in_update = 1'b0;
  endtask

  // Stay in Run-Test/Idle until an edge a given number of steps ahead falls
  // in one of a number of equal parts of the clk period
  task automatic tap_idle_to_phase(int steps_ahead, int part, int parts);
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    for (int wait_steps = 0; wait_steps < 200; wait_steps++) begin
      if (int'($floor(clk_phase_at($realtime + TCK_PERIOD_NS * (wait_steps + steps_ahead)) * parts)) == part) begin
        repeat (wait_steps)
          tap_step(1'b0, 1'b0, unused);
        return;
      end
    end
    fail($sformatf("no tck edge found in part %0d of %0d of the clk period", part, parts));
  endtask

  // Poll until done or refused
  task automatic mbist_wait(output logic [11:0] status);
    int polls;
    polls = 0;
    forever begin
      mbist_status(status);
      if (status[1] || status[2])
        return;
      polls++;
      if (polls > 100) begin
        fail($sformatf("MBIST neither done nor refused, status %b", status));
        return;
      end
    end
  endtask
