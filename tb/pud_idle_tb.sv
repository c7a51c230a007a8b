module pud_idle_tb;

  localparam int INPUT_DEPTH = 2048;
  localparam int LLR_DEPTH = 256;
  localparam logic [35:0] EMPTY = 36'hfff_ffff_ff;
  localparam int RUN_LIMIT = 100000;
  localparam int CASE_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 64;

  // The demapper stays idle after each reset for longer than the longest advance of the pilot pattern (120 cycles),
  // so that an advance started by the reset itself would have ended before the next packet.
  localparam int IDLE_CYCLES = 300;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        dm_valid = 1'b0;
  logic [31:0] dm_data = 32'd0;
  logic        dm_last = 1'b0;
  logic        llr_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire         dm_ready;
  wire         dm_error;
  wire         llr_valid;
  wire [31:0]  llr_data;
  wire         llr_last;
  wire [7:0]   scan_out;

  pud_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .dm_valid  (dm_valid),
    .dm_ready  (dm_ready),
    .dm_data   (dm_data),
    .dm_last   (dm_last),
    .dm_error  (dm_error),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_last  (llr_last),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(posedge clk)
    if (cycle == RUN_LIMIT)
      fail($sformatf("time-out: the run passed %0d cycles", RUN_LIMIT));

  // case files, as the top-level testbench reads them
  logic [35:0] input_words [0:INPUT_DEPTH - 1];
  logic [35:0] llr_words [0:LLR_DEPTH - 1];
  string case_name = "";
  int case_words = 0;
  int case_llrs = 0;

  task automatic load_case(input string name);
    case_name = name;
    for (int i = 0; i < INPUT_DEPTH; i++)
      input_words[i] = EMPTY;
    for (int i = 0; i < LLR_DEPTH; i++)
      llr_words[i] = EMPTY;
    $readmemh({"tests/cases/", name, ".in"}, input_words);
    $readmemh({"tests/cases/", name, ".llr"}, llr_words);
    case_words = input_words[0] < 36'(INPUT_DEPTH - 1) ? int'(input_words[0]) : 0;
    case_llrs = llr_words[0] < 36'(LLR_DEPTH - 1) ? int'(llr_words[0]) : 0;
    if (case_words < 1 || case_llrs < 1)
      fail($sformatf("cannot read case %s, or it is larger than this bench takes", name));
    for (int i = 1; i <= case_words + 1; i++)
      if ((input_words[i][35:33] != 3'b000) != (i > case_words))
        fail($sformatf("case %s does not hold exactly the %0d words that it counts", name, case_words));
    for (int i = 1; i <= case_llrs + 1; i++)
      if ((llr_words[i][35:33] != 3'b000) != (i > case_llrs))
        fail($sformatf("case %s does not hold exactly the %0d LLR words that it counts", name, case_llrs));
  endtask

  // stimulus and checker state
  logic feeding = 1'b0;
  logic checking = 1'b0;
  logic taken = 1'b0;
  int word_index = 1;
  int lasts_taken = 0;
  int llr_index = 0;

  function automatic string llr_text(input logic [32:0] word);
    return $sformatf("%h (I %0d, Q %0d, last %b)", word[31:0], $signed(word[31:16]), $signed(word[15:0]), word[32]);
  endfunction

  // Inputs change on the falling edge. A transfer seen there takes place on the next rising edge.
  task automatic step();
    logic [32:0] seen;
    @(negedge clk);
    if (taken) begin
      if (dm_last)
        lasts_taken++;
      word_index++;
    end

    dm_valid = feeding && rst_n && word_index <= case_words;
    dm_data = dm_valid ? input_words[word_index][31:0] : 32'd0;
    dm_last = dm_valid && input_words[word_index][32];
    taken = dm_valid && dm_ready === 1'b1;

    seen = {llr_last, llr_data};
    if (dm_error === 1'b1 && rst_n)
      fail($sformatf("dm_error on well-formed input in case %s after word %0d", case_name, word_index - 1));
    if (checking && llr_valid !== 1'b0) begin
      if (llr_valid !== 1'b1)
        fail("llr_valid unknown after reset");
      else if (llr_index >= case_llrs)
        fail($sformatf("case %s: an extra LLR word %s after the %0d expected", case_name, llr_text(seen), case_llrs));
      else if (seen !== llr_words[llr_index + 1][32:0])
        fail($sformatf("case %s: LLR %0d is %s, expected %s", case_name, llr_index, llr_text(seen),
                       llr_text(llr_words[llr_index + 1][32:0])));
      llr_index++;
    end
  endtask

  task automatic reset_for(input int cycles);
    feeding = 1'b0;
    rst_n = 1'b0;
    repeat (cycles) step();
    rst_n = 1'b1;
    checking = 1'b1;
  endtask

  task automatic begin_case(input string name);
    load_case(name);
    word_index = 1;
    lasts_taken = 0;
    llr_index = 0;
    feeding = 1'b1;
  endtask

  task automatic finish_case();
    int unsigned deadline;
    deadline = cycle + CASE_LIMIT;
    while (word_index <= case_words || llr_index < case_llrs) begin
      step();
      if (cycle > deadline)
        fail($sformatf("time-out in case %s: %0d of %0d words taken, %0d of %0d LLRs seen", case_name,
                       word_index - 1, case_words, llr_index, case_llrs));
    end
    feeding = 1'b0;
    repeat (DRAIN_CYCLES) step();
    $display("case %s: %0d words, %0d LLRs", case_name, case_words, case_llrs);
  endtask

  // no LLR word appears while the input is idle, and the block is ready at its end
  task automatic idle_for(input int cycles);
    feeding = 1'b0;
    llr_index = 0;
    case_llrs = 0;
    case_name = "idle";
    repeat (cycles) step();
    if (dm_ready !== 1'b1)
      fail($sformatf("dm_ready is not high after %0d idle cycles", cycles));
  endtask

  // A first allocation leaves its settings in the top. Each reset is of the shortest length and is followed by a
  // long idle input, once after a whole allocation and once while an allocation's data waits for its estimates.
  // The first pilot signs (a, b) of prb1 are (-1, +1), of one_symbol (+1, +1) and of tiny_energy (-1, -1), so a
  // pilot stripped with the pattern of the allocation before changes the LLRs.
  task automatic test_idle_after_reset();
    reset_for(10);
    begin_case("prb1");
    finish_case();

    reset_for(4);
    idle_for(IDLE_CYCLES);
    begin_case("one_symbol");
    finish_case();

    begin_case("prb1");
    checking = 1'b0;
    while (lasts_taken < 2)
      step();
    repeat (100) step();
    reset_for(4);
    idle_for(IDLE_CYCLES);
    begin_case("tiny_energy");
    finish_case();
  endtask

  initial begin
    string test;
    test = "";
    void'($value$plusargs("test=%s", test));
    if (test == "idle_after_reset")
      test_idle_after_reset();
    else
      fail($sformatf("unknown test '%s'", test));
    $display("BENCH PASS");
    $finish;
  end

endmodule
