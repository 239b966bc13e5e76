module addressing_check #(
  parameter int LANES = 4,
  parameter int SEED  = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic done,
  output int   errors
);

  localparam int LANE_BITS  = $clog2(LANES);
  localparam int BANKS      = 2 * LANES;
  localparam int BANK_BITS  = LANE_BITS + 1;
  localparam int ROW_BITS   = 11 - BANK_BITS;
  localparam int ROWS       = 1 << ROW_BITS;
  localparam int SLOTS      = 2 * LANES;
  localparam int INDEX_BITS = 11 - LANE_BITS;
  localparam int BUBBLE     = 10;
  localparam int HISTORY    = 16;
  localparam int MAX_PASSES = 512;

  localparam logic [2:0] PASS_LOAD    = 3'd0;
  localparam logic [2:0] PASS_FORWARD = 3'd1;
  localparam logic [2:0] PASS_FOCUS   = 3'd2;
  localparam logic [2:0] PASS_INVERSE = 3'd3;
  localparam logic [2:0] PASS_OUTPUT  = 3'd4;

  // every length follows every length once, so each change of N meets
  // the output-to-load boundary that has no bubble
  localparam int LINES = 10;
  localparam int LINE_CODES [LINES] = '{0, 0, 1, 1, 2, 2, 0, 2, 1, 0};

  logic                        issue_valid;
  logic [2:0]                  issue_pass;
  logic [3:0]                  issue_span;
  logic [1:0]                  issue_n_code;
  logic [INDEX_BITS-1:0]       issue_index;
  logic [1:0]                  issue_shift;
  logic                        issue_first;
  int                          issue_pass_id;

  logic [BANKS-1:0]            bank_read_en;
  logic [BANKS*ROW_BITS-1:0]   bank_read_row;
  logic [LANES*11-1:0]         twiddle_index;
  logic [SLOTS*BANK_BITS-1:0]  read_select;
  logic                        read_load;
  logic                        lane_valid;
  logic                        lane_butterfly;
  logic [1:0]                  lane_shift;
  logic                        lane_first;
  logic [BANKS-1:0]            bank_write_en;
  logic [BANKS*ROW_BITS-1:0]   bank_write_row;
  logic [BANKS*BANK_BITS-1:0]  write_select;

  bfe_address_gen #(.LANES(LANES)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_pass     (issue_pass),
    .issue_span     (issue_span),
    .issue_n_code   (issue_n_code),
    .issue_index    (issue_index),
    .issue_shift    (issue_shift),
    .issue_first    (issue_first),
    .bank_read_en   (bank_read_en),
    .bank_read_row  (bank_read_row),
    .twiddle_index  (twiddle_index),
    .read_select    (read_select),
    .read_load      (read_load),
    .lane_valid     (lane_valid),
    .lane_butterfly (lane_butterfly),
    .lane_shift     (lane_shift),
    .lane_first     (lane_first),
    .bank_write_en  (bank_write_en),
    .bank_write_row (bank_write_row),
    .write_select   (write_select)
  );

  // a token records which pass wrote which sample address into a bank row,
  // and bit 31 marks a row that was written
  function automatic int token(input int pass_id, input int address);
    return (1 << 31) | (pass_id << 12) | address;
  endfunction

  function automatic int token_pass(input int value);
    return (value >> 12) & 32'h7ffff;
  endfunction

  function automatic int token_address(input int value);
    return value & 32'hfff;
  endfunction

  function automatic int bit_reverse(input int value, input int width);
    int result;
    result = 0;
    for (int position = 0; position < width; position++)
      if (value[position])
        result = result | (1 << (width - 1 - position));
    return result;
  endfunction

  function automatic int forward_twiddle(input int address, input int span);
    int span_size;
    int offset;
    span_size = 1 << span;
    offset    = address % span_size;
    return (2048 - offset * 1024 / span_size) % 2048;
  endfunction

  function automatic int inverse_twiddle(input int address, input int span, input int length_bits);
    int group;
    int group_bits;
    group      = address >> (span + 1);
    group_bits = length_bits - 1 - span;
    return bit_reverse(group, group_bits) * 2048 * (1 << span) / (1 << length_bits);
  endfunction

  typedef struct {
    bit       valid;
    bit [2:0] pass;
    int       span;
    int       n_code;
    int       index;
    int       shift;
    bit       first;
    int       pass_id;
    int       result [SLOTS];
    bit       active [SLOTS];
    int       twiddle [LANES];
  } operation_t;

  operation_t operations [HISTORY];
  int         bank_token [HISTORY][BANKS];
  bit         bank_read  [HISTORY][BANKS];
  int         memory [BANKS][ROWS];
  int         sample_count;
  int         pass_samples [MAX_PASSES];
  int         pass_length  [MAX_PASSES];
  bit         pass_seen    [MAX_PASSES][2048];
  int         operation_count;
  int         conflicts;
  int         current_pass_id;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR lanes=%0d cycle=%0d: %s", LANES, sample_count, message);
  endtask

  function automatic bit slot_active(input logic [2:0] pass, input int slot);
    return (pass == PASS_FORWARD) || (pass == PASS_INVERSE) || (slot % 2 == 0);
  endfunction

  function automatic bit has_reads(input logic [2:0] pass);
    return pass != PASS_LOAD;
  endfunction

  function automatic bit has_writes(input logic [2:0] pass);
    return pass != PASS_OUTPUT;
  endfunction

  task automatic cover_address(input int pass_id, input int address);
    if (address < 0 || address >= 2048) begin
      fail($sformatf("address %0d out of range", address));
      return;
    end
    if (pass_seen[pass_id][address])
      fail($sformatf("pass %0d touches address %0d twice", pass_id, address));
    pass_seen[pass_id][address] = 1'b1;
    pass_samples[pass_id]       = pass_samples[pass_id] + 1;
  endtask

  // issue side, a model of the sequencer
  task automatic issue_pass_run(
    input logic [2:0] pass,
    input int         span,
    input int         n_code,
    input int         count,
    input bit         stall
  );
    int shift;
    current_pass_id++;
    pass_length[current_pass_id]  = 1 << (9 + n_code);
    pass_samples[current_pass_id] = 0;
    shift = $urandom_range(2, 0);
    for (int index = 0; index < count; index++) begin
      while (stall && $urandom_range(7, 0) == 0) begin
        issue_valid <= 1'b0;
        @(posedge clk);
      end
      issue_valid  <= 1'b1;
      issue_pass   <= pass;
      issue_span   <= 4'(span);
      issue_n_code <= 2'(n_code);
      issue_index  <= INDEX_BITS'(index);
      issue_shift  <= 2'(shift);
      issue_first  <= index == 0;
      issue_pass_id <= current_pass_id;
      @(posedge clk);
    end
    issue_valid <= 1'b0;
  endtask

  task automatic wait_bubble();
    repeat (BUBBLE) @(posedge clk);
  endtask

  initial begin
    int n_code;
    int length_bits;
    int length;
    bit stall;
    void'($urandom(SEED + LANES));
    done            = 1'b0;
    errors          = 0;
    conflicts       = 0;
    current_pass_id = 0;
    issue_valid     = 1'b0;
    issue_pass      = PASS_LOAD;
    issue_span      = '0;
    issue_n_code    = '0;
    issue_index     = '0;
    issue_shift     = '0;
    issue_first     = 1'b0;
    issue_pass_id   = 0;
    sample_count    = HISTORY;
    for (int bank = 0; bank < BANKS; bank++)
      for (int row = 0; row < ROWS; row++)
        memory[bank][row] = 0;
    @(posedge rst_n);
    repeat (3) @(posedge clk);

    for (int line = 0; line < LINES; line++) begin
      n_code      = LINE_CODES[line];
      length_bits = 9 + n_code;
      length      = 1 << length_bits;
      stall       = line % 2 == 1;
      issue_pass_run(PASS_LOAD, 0, n_code, length / LANES, stall);
      wait_bubble();
      for (int span = length_bits - 1; span >= 0; span--) begin
        issue_pass_run(PASS_FORWARD, span, n_code, length / (2 * LANES), 1'b0);
        wait_bubble();
      end
      issue_pass_run(PASS_FOCUS, 0, n_code, length / LANES, 1'b0);
      wait_bubble();
      for (int span = 0; span < length_bits; span++) begin
        issue_pass_run(PASS_INVERSE, span, n_code, length / (2 * LANES), 1'b0);
        wait_bubble();
      end
      issue_pass_run(PASS_OUTPUT, 0, n_code, length / LANES, stall);
    end
    repeat (HISTORY) @(posedge clk);

    for (int pass_id = 1; pass_id <= current_pass_id; pass_id++)
      if (pass_samples[pass_id] != pass_length[pass_id])
        fail($sformatf("pass %0d touched %0d of %0d addresses", pass_id,
                       pass_samples[pass_id], pass_length[pass_id]));
    $display("addressing lanes=%0d: %0d lines, %0d passes, %0d operations, %0d errors, %0d bank conflicts",
             LANES, LINES, current_pass_id, operation_count, errors, conflicts);
    done = 1'b1;
  end

  // checks, one sample per clock edge
  always @(posedge clk) begin
    if (rst_n) begin
      int written_slot;
      int now;
      sample_count++;
      now = sample_count % HISTORY;

      begin : record_issue
        operation_t operation;
        operation.valid   = issue_valid;
        operation.pass    = issue_pass;
        operation.span    = int'(issue_span);
        operation.n_code  = int'(issue_n_code);
        operation.index   = int'(issue_index);
        operation.shift   = int'(issue_shift);
        operation.first   = issue_first;
        operation.pass_id = issue_pass_id;
        for (int slot = 0; slot < SLOTS; slot++) begin
          operation.result[slot] = 0;
          operation.active[slot] = issue_valid && slot_active(issue_pass, slot);
        end
        operations[now] = operation;
        if (issue_valid)
          operation_count++;
      end

      begin : read_side
        int reader;
        int expected;
        int count;
        reader   = (sample_count - 1) % HISTORY;
        expected = 0;
        count    = 0;
        if (operations[reader].valid && has_reads(operations[reader].pass))
          for (int slot = 0; slot < SLOTS; slot++)
            expected += int'(operations[reader].active[slot]);
        for (int bank = 0; bank < BANKS; bank++) begin
          bank_read[now][bank]  = bank_read_en[bank];
          bank_token[now][bank] = 0;
          if (bank_read_en[bank]) begin
            count++;
            bank_token[now][bank] = memory[bank][bank_read_row[bank*ROW_BITS +: ROW_BITS]];
          end
        end
        if (count != expected)
          fail($sformatf("%0d banks read, %0d operands expected", count, expected));
        for (int lane = 0; lane < LANES; lane++)
          operations[reader].twiddle[lane] = int'(twiddle_index[lane*11 +: 11]);
      end

      begin : lane_side
        int        owner;
        int        captured;
        int        operand [SLOTS];
        bit [BANKS-1:0] used;
        operation_t operation;
        owner     = (sample_count - 4) % HISTORY;
        captured  = (sample_count - 3) % HISTORY;
        operation = operations[owner];
        used      = '0;
        if (lane_valid != operation.valid)
          fail($sformatf("lane valid %0b, expected %0b", lane_valid, operation.valid));
        if (operation.valid) begin
          if (lane_butterfly != (operation.pass == PASS_FORWARD || operation.pass == PASS_INVERSE))
            fail("butterfly control wrong");
          if (int'(lane_shift) != operation.shift)
            fail("shift control wrong");
          if (lane_first != operation.first)
            fail("first control wrong");
          if (read_load != (operation.pass == PASS_LOAD))
            fail("load select wrong");
          for (int slot = 0; slot < SLOTS; slot++) begin
            int bank;
            operand[slot] = 0;
            if (!operation.active[slot] || operation.pass == PASS_LOAD)
              continue;
            bank = int'(read_select[slot*BANK_BITS +: BANK_BITS]);
            if (used[bank]) begin
              conflicts++;
              fail($sformatf("two operands read from bank %0d", bank));
            end
            used[bank] = 1'b1;
            if (!bank_read[captured][bank])
              fail($sformatf("operand %0d selects bank %0d, which was not read", slot, bank));
            operand[slot] = bank_token[captured][bank];
            if (!operand[slot][31])
              fail($sformatf("operand %0d reads a row never written", slot));
            else if (token_pass(operand[slot]) != operation.pass_id - 1)
              fail($sformatf("operand %0d holds pass %0d, expected pass %0d", slot,
                             token_pass(operand[slot]), operation.pass_id - 1));
          end
          for (int lane = 0; lane < LANES; lane++) begin
            int sample;
            int address;
            int partner;
            int length_bits;
            length_bits = 9 + operation.n_code;
            sample      = operation.index * LANES + lane;
            address     = token_address(operand[2*lane]);
            partner     = token_address(operand[2*lane+1]);
            case (operation.pass)
              PASS_LOAD: begin
                cover_address(operation.pass_id, sample);
                operations[owner].result[2*lane] = token(operation.pass_id, sample);
              end
              PASS_OUTPUT, PASS_FOCUS: begin
                int wanted;
                wanted = operation.pass == PASS_FOCUS ? bit_reverse(sample, length_bits) : sample;
                if (address != wanted)
                  fail($sformatf("lane %0d reads address %0d, expected %0d", lane, address, wanted));
                cover_address(operation.pass_id, address);
                operations[owner].result[2*lane] = token(operation.pass_id, address);
              end
              default: begin
                int twiddle;
                if (address[operation.span] || partner != address + (1 << operation.span))
                  fail($sformatf("lane %0d pairs %0d with %0d at distance %0d", lane, address,
                                 partner, 1 << operation.span));
                if (partner >= (1 << length_bits))
                  fail($sformatf("lane %0d reads address %0d beyond the line", lane, partner));
                twiddle = operation.pass == PASS_FORWARD
                        ? forward_twiddle(address, operation.span)
                        : inverse_twiddle(address, operation.span, length_bits);
                if (operation.twiddle[lane] != twiddle)
                  fail($sformatf("lane %0d twiddle %0d for address %0d, expected %0d", lane,
                                 operation.twiddle[lane], address, twiddle));
                cover_address(operation.pass_id, address);
                cover_address(operation.pass_id, partner);
                operations[owner].result[2*lane]   = token(operation.pass_id, address);
                operations[owner].result[2*lane+1] = token(operation.pass_id, partner);
              end
            endcase
          end
        end
      end

      begin : write_side
        int writer;
        int written [SLOTS];
        operation_t operation;
        writer    = (sample_count - 9) % HISTORY;
        operation = operations[writer];
        for (int slot = 0; slot < SLOTS; slot++)
          written[slot] = 0;
        for (int bank = 0; bank < BANKS; bank++) begin
          int row;
          if (!bank_write_en[bank])
            continue;
          row          = int'(bank_write_row[bank*ROW_BITS +: ROW_BITS]);
          written_slot = int'(write_select[bank*BANK_BITS +: BANK_BITS]);
          if (bank_read_en[bank] && bank_read_row[bank*ROW_BITS +: ROW_BITS] == row[ROW_BITS-1:0])
            fail($sformatf("bank %0d reads and writes row %0d in one cycle", bank, row));
          if (!operation.valid || !has_writes(operation.pass) || !operation.active[written_slot]) begin
            fail($sformatf("bank %0d written from an idle operand %0d", bank, written_slot));
            continue;
          end
          written[written_slot]++;
          memory[bank][row] = operation.result[written_slot];
        end
        if (operation.valid && has_writes(operation.pass))
          for (int slot = 0; slot < SLOTS; slot++)
            if (operation.active[slot] && written[slot] != 1)
              fail($sformatf("operand %0d written %0d times, 9 cycles after its read",
                             slot, written[slot]));
      end
    end
  end

endmodule

`ifndef ADDRESSING_LANES
`define ADDRESSING_LANES 0
`endif

// a LANES of 0 runs both lane counts
module tb #(
  parameter int LANES = `ADDRESSING_LANES
);

  logic clk;
  logic rst_n;
  logic done_four;
  logic done_two;
  int   errors_four;
  int   errors_two;

  if (LANES != 2) begin : g_four
    addressing_check #(.LANES(4)) u_four (
      .clk    (clk),
      .rst_n  (rst_n),
      .done   (done_four),
      .errors (errors_four)
    );
  end else begin : g_no_four
    assign done_four   = 1'b1;
    assign errors_four = 0;
  end

  if (LANES != 4) begin : g_two
    addressing_check #(.LANES(2)) u_two (
      .clk    (clk),
      .rst_n  (rst_n),
      .done   (done_two),
      .errors (errors_two)
    );
  end else begin : g_no_two
    assign done_two   = 1'b1;
    assign errors_two = 0;
  end

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (done_four && done_two);
    if (errors_four + errors_two != 0)
      $fatal(1, "addressing FAILED: %0d errors", errors_four + errors_two);
    $display("addressing PASSED");
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    $fatal(1, "addressing FAILED: time-out");
  end

endmodule
