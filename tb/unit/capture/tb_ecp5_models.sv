// Testbench of the ECP5 primitive models against their documented behaviour
`timescale 1ps/1ps
module tb_ecp5_models;

  int errors = 0;

  task automatic check(bit condition, string text);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps: %s", $time, text);
    end
  endtask

  // DELAYF
  logic a = 1'b0, loadn = 1'b1, move = 1'b0, direction = 1'b0;
  logic z, cflag;

  DELAYF #(.DEL_VALUE(4)) u_delay (
    .A(a), .LOADN(loadn), .MOVE(move), .DIRECTION(direction), .Z(z), .CFLAG(cflag)
  );

  task automatic pulse_move(int count);
    repeat (count) begin
      #1000 move = 1'b1;
      #1000 move = 1'b0;
    end
  endtask

  task automatic measure_delay(output int delay_ps);
    longint start;
    #5000;
    a = ~a;
    start = $time;
    @(z);
    delay_ps = int'($time - start);
  endtask

  // CLKDIVF and ECLKSYNCB
  logic eclk_in = 1'b0, stop = 1'b0, div_rst = 1'b1, div_align = 1'b0;
  logic eclk, sclk;

  always #2000 eclk_in = ~eclk_in;

  ECLKSYNCB u_eclksync (.ECLKI(eclk_in), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(div_rst), .ALIGNWD(div_align), .CDIVX(sclk));

  longint eclk_rise = 0;
  longint short_pulses = 0;
  always @(posedge eclk) eclk_rise = $time;
  always @(negedge eclk) if ($time - eclk_rise < 2000) short_pulses++;

  // IDDRX2F, fed with a bit stream at the edge clock rate, bits change
  // between edges
  logic d = 1'b0, iddr_align = 1'b0;
  logic q0, q1, q2, q3;
  int   stream_bit = 0;

  IDDRX2F u_iddr (
    .D(d), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(iddr_align),
    .Q0(q0), .Q1(q1), .Q2(q2), .Q3(q3)
  );

  function automatic logic stream_value(int n);
    logic [31:0] mixed;
    mixed = 32'(n) * 32'h9E37_79B1;
    mixed = (mixed ^ (mixed >> 15)) * 32'h85EB_CA6B;
    mixed = mixed ^ (mixed >> 13);
    return mixed[0];
  endfunction

  always @(posedge eclk_in or negedge eclk_in) begin
    #1000;
    d = stream_value(stream_bit);
    stream_bit++;
  end

  // Four words in a row must be sixteen consecutive stream bits, oldest in Q0
  logic [3:0] words [4];

  function automatic bit word_at(logic [3:0] word, int start);
    for (int k = 0; k < 4; k++)
      if (word[k] != stream_value(start + k)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int locate(int newest);
    for (int start = newest - 60; start <= newest; start++) begin
      bit match = 1'b1;
      for (int i = 0; i < 4; i++)
        if (!word_at(words[i], start + 4 * i)) match = 1'b0;
      if (match) return start;
    end
    return -1;
  endfunction

  initial begin
    int delay_ps;
    int first_position;
    int position;
    longint last_rise;
    longint period;

    // DELAYF: load value, steps on the falling edge of MOVE, saturation and CFLAG
    loadn = 1'b0;
    #1000 loadn = 1'b1;
    measure_delay(delay_ps);
    check(delay_ps == 4 * 25, $sformatf("DELAYF load value gives %0d ps", delay_ps));
    move = 1'b1;
    measure_delay(delay_ps);
    check(delay_ps == 4 * 25, "DELAYF stepped on the rising edge of MOVE");
    move = 1'b0;
    measure_delay(delay_ps);
    check(delay_ps == 5 * 25, "DELAYF did not step on the falling edge of MOVE");
    pulse_move(9);
    measure_delay(delay_ps);
    check(delay_ps == 14 * 25, $sformatf("DELAYF after 10 steps up gives %0d ps", delay_ps));
    check(!cflag, "DELAYF CFLAG set inside the range");
    pulse_move(200);
    measure_delay(delay_ps);
    check(delay_ps == 127 * 25, $sformatf("DELAYF does not saturate at 127 (%0d ps)", delay_ps));
    check(cflag, "DELAYF CFLAG not set at 127 moving up");
    direction = 1'b1;
    pulse_move(3);
    measure_delay(delay_ps);
    check(delay_ps == 127 * 25 && cflag, "DELAYF left 127 without LOADN");

    // DIRECTION is taken at a step and used from the next one
    loadn = 1'b0;
    #1000 loadn = 1'b1;
    pulse_move(1);
    measure_delay(delay_ps);
    check(delay_ps == 5 * 25, $sformatf("DELAYF first step after DIRECTION high gives %0d ps", delay_ps));
    pulse_move(2);
    measure_delay(delay_ps);
    check(delay_ps == 3 * 25, $sformatf("DELAYF after two steps down gives %0d ps", delay_ps));
    check(!cflag, "DELAYF CFLAG set at 3 moving down");
    pulse_move(10);
    measure_delay(delay_ps);
    check(delay_ps == 0, $sformatf("DELAYF does not reach 0 (%0d ps)", delay_ps));
    check(cflag, "DELAYF CFLAG not set at 0 moving down");
    loadn = 1'b0;
    pulse_move(3);
    #1000 loadn = 1'b1;
    measure_delay(delay_ps);
    check(delay_ps == 4 * 25, "DELAYF moved while LOADN was low");

    // CLKDIVF: held low in reset, then half the edge clock
    #20000;
    check(sclk == 1'b0, "CLKDIVF output not low in reset");
    @(negedge eclk_in) div_rst = 1'b0;
    @(posedge sclk) last_rise = $time;
    @(posedge sclk) period = $time - last_rise;
    check(period == 8000, $sformatf("CLKDIVF period %0d ps", period));

    // IDDRX2F: consecutive words of four stream bits
    repeat (8) @(posedge sclk);
    for (int i = 0; i < 4; i++) begin
      @(posedge sclk);
      #100 words[i] = {q3, q2, q1, q0};
    end
    first_position = locate(stream_bit);
    check(first_position >= 0, "IDDRX2F words are not consecutive stream bits");
    for (int i = 4; i < 12; i++) begin
      @(posedge sclk);
      #100;
      check(word_at({q3, q2, q1, q0}, first_position + 4 * i),
            $sformatf("IDDRX2F word %0d is not stream bits %0d to %0d", i,
                      first_position + 4 * i, first_position + 4 * i + 3));
    end

    // ALIGNWD moves the word boundary one bit later
    @(negedge sclk) iddr_align = 1'b1;
    @(negedge sclk) iddr_align = 1'b0;
    repeat (4) @(posedge sclk);
    for (int i = 0; i < 4; i++) begin
      @(posedge sclk);
      #100 words[i] = {q3, q2, q1, q0};
    end
    position = locate(stream_bit);
    check(position >= 0 && (position - first_position) % 4 == 1,
          $sformatf("IDDRX2F after ALIGNWD at bit %0d, boundary was at %0d", position, first_position));

    // CLKDIVF ALIGNWD drops one edge clock cycle
    @(posedge sclk) last_rise = $time;
    @(negedge eclk_in) div_align = 1'b1;
    @(negedge eclk_in) div_align = 1'b0;
    @(posedge sclk);
    @(posedge sclk) period = $time - last_rise;
    check(period == 20000, $sformatf("CLKDIVF ALIGNWD gives %0d ps over two periods", period));

    // ECLKSYNCB: stop and restart without short pulses
    #10100 stop = 1'b1;
    #20000;
    check(eclk == 1'b0, "ECLKSYNCB output not stopped low");
    begin
      automatic longint stopped_at = $time;
      #20000;
      check(eclk_rise < stopped_at - 8000,
            $sformatf("ECLKSYNCB output rose at %0d ps while stopped since %0d ps", eclk_rise, stopped_at - 20000));
    end
    #3300 stop = 1'b0;
    #20000;
    check(eclk_rise > $time - 4000, "ECLKSYNCB output did not restart");
    check(short_pulses == 0, $sformatf("ECLKSYNCB gave %0d short pulses", short_pulses));

    if (errors == 0) $display("PASS tb_ecp5_models");
    else             $display("FAIL tb_ecp5_models: %0d errors", errors);
    $finish;
  end

endmodule
