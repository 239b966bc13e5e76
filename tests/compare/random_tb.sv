`timescale 1ns/1ps

module random_tb;

  localparam realtime CORE_PERIOD = 8.0ns;
  localparam realtime ECHO_PERIOD = 10.0ns;
  localparam int MODE_CYCLES = 3000;

  logic core_clk = 1'b0;
  logic echo_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic echo_rst_n = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [13:0] m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [127:0] echo_in_data = '0;
  logic echo_in_valid = 1'b0;
  logic [127:0] echo_out_data;
  logic echo_out_valid;
  logic [31:0] scan_out;

  bfe #(.LANES(`LANES)) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .echo_clk(echo_clk),
    .echo_rst_n(echo_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .echo_in_data(echo_in_data),
    .echo_in_valid(echo_in_valid),
    .echo_out_data(echo_out_data),
    .echo_out_valid(echo_out_valid),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(32'd0),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(ECHO_PERIOD / 2) echo_clk = ~echo_clk;

  function automatic int option(input string name, input int value);
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  // run options
  int seed = option("seed", 1);
  int cycles = option("cycles", 400000);
  int core_reset_interval = option("core_reset_interval", 40000);
  int echo_reset_interval = option("echo_reset_interval", 20000);

  longint beats_in = 0;
  longint beats_out = 0;
  longint lines_out = 0;
  int core_resets = 0;
  int echo_resets = 0;

  // input packets
  typedef struct packed {
    logic [127:0] data;
    logic user;
    logic last;
  } beat_t;

  typedef logic [127:0] words_t[$];

  beat_t beats[$];
  bit cut_packets = 1'b0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] header(input logic [3:0] kind);
    logic [127:0] word = random_word();
    word[15:0] = 16'h5AC3;
    word[19:16] = kind;
    return word;
  endfunction

  // tuser counts on the first beat of a packet only, so later beats get a random one
  function automatic void push_packet(input bit user, input words_t words);
    foreach (words[index])
      beats.push_back('{words[index], index == 0 ? user : 1'($urandom_range(0, 7) == 0), index == words.size() - 1});
  endfunction

  function automatic logic [31:0] coefficient();
    case ($urandom_range(0, 3))
      0: return 32'd0;
      1: return $urandom_range(0, 63);
      2: return $urandom << $urandom_range(0, 23);
      default: return $urandom;
    endcase
  endfunction

  function automatic void queue_line();
    int length_code = $urandom_range(0, 2);
    int samples = 512 << length_code;
    int length = 4 * $urandom_range(1, samples / 4);
    int tail = 4 * $urandom_range(0, 64);
    int words;
    words_t packet;

    if ($urandom_range(0, 3) == 0)
      length = samples;
    case ($urandom_range(0, 7))
      0: tail = 0;
      1: tail = 256;
      default: ;
    endcase

    // illegal configurations
    if ($urandom_range(0, 9) == 0)
      case ($urandom_range(0, 5))
        0: length_code = 3;
        1: length = 0;
        2: length = length - 1 - $urandom_range(0, 2);
        3: length = samples + 4 * $urandom_range(1, 64);
        4: tail = tail ^ 1;
        default: tail = 256 + 4 * $urandom_range(1, 63);
      endcase

    packet.push_back(header(4'd1));
    packet[0][21:20] = 2'(length_code);
    packet[0][43:32] = 12'(length);
    packet[0][56:48] = 9'(tail);
    packet[0][64] = $urandom_range(0, 4) == 0;
    packet[0][65] = $urandom_range(0, 4) == 0;
    repeat (3)
      packet.push_back({coefficient(), coefficient(), coefficient(), coefficient()});
    push_packet(1'b1, packet);

    // data packets short, long or missing
    words = length / 4;
    case ($urandom_range(0, 29))
      0: words = $urandom_range(1, words > 1 ? words : 1);
      1: words = words + $urandom_range(1, 4);
      2: words = 0;
      default: ;
    endcase
    packet.delete();
    repeat (words)
      packet.push_back(random_word());
    push_packet(1'b0, packet);
  endfunction

  function automatic void queue_seam();
    int words = 33;
    words_t packet;

    case ($urandom_range(0, 11))
      0, 1: words = 1;
      2: words = $urandom_range(2, 40);
      default: ;
    endcase
    packet.push_back(header(4'd2));
    repeat (words - 1)
      packet.push_back(random_word());
    push_packet(1'b1, packet);
  endfunction

  // headers with a wrong sync or type, and data packets that no configuration announced
  function automatic void queue_garbage();
    bit user = $urandom_range(0, 3) == 0;
    words_t packet;

    repeat (user ? $urandom_range(1, 5) : $urandom_range(1, 300))
      packet.push_back(random_word());
    if (user && $urandom_range(0, 1) == 0)
      packet[0][15:0] = 16'h5AC3;
    push_packet(user, packet);
  endfunction

  function automatic void queue_packet();
    int choice = $urandom_range(0, 99);

    if (choice < 62)
      queue_line();
    else if (choice < 80)
      queue_seam();
    else
      queue_garbage();
  endfunction

  // input stream
  bit present;

  initial begin
    process::self().srandom(seed);
    forever begin
      @(posedge core_clk);
      present = !s_axis_tvalid || s_axis_tready === 1'b1;
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        void'(beats.pop_front());
        beats_in++;
      end
      if (cut_packets) begin
        beats.delete();
        cut_packets = 1'b0;
        present = 1'b1;
      end
      while (beats.size() < 4)
        queue_packet();
      if (present) begin
        {s_axis_tdata, s_axis_tuser, s_axis_tlast} <= beats[0];
        s_axis_tvalid <= $urandom_range(0, 7) != 0;
      end
    end
  end

  // output ready, in modes of a few thousand cycles
  int ready_mode = 0;
  int stall = 0;

  initial begin
    process::self().srandom(seed + 1);
    forever begin
      @(posedge core_clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        beats_out++;
        if (m_axis_tlast === 1'b1)
          lines_out++;
      end
      if ($urandom_range(1, MODE_CYCLES) == 1)
        ready_mode = $urandom_range(0, 3);
      if (stall > 0) begin
        stall--;
        m_axis_tready <= 1'b0;
      end else begin
        case (ready_mode)
          0: m_axis_tready <= 1'b1;
          1: m_axis_tready <= $urandom_range(0, 3) != 0;
          2: begin
            m_axis_tready <= 1'b1;
            if ($urandom_range(0, 499) == 0)
              stall = $urandom_range(0, 399);
          end
          default: m_axis_tready <= $urandom_range(0, 1);
        endcase
      end
    end
  end

  // echo words
  initial begin
    process::self().srandom(seed + 2);
    forever begin
      @(posedge echo_clk);
      echo_in_data <= random_word();
      echo_in_valid <= $urandom_range(0, 1);
    end
  end

  // Resets are asserted and released at a random offset between clock edges, to vary the
  // synchronizer edge that takes them.
  initial begin
    process::self().srandom(seed + 3);
    #(3 * ECHO_PERIOD + 1.5ns);
    echo_rst_n = 1'b1;
    while (echo_reset_interval > 0) begin
      repeat ($urandom_range(1, 2 * echo_reset_interval)) @(posedge echo_clk);
      #($urandom_range(1, 9) * 1ns);
      echo_rst_n = 1'b0;
      echo_resets++;
      repeat ($urandom_range(1, 6)) @(posedge echo_clk);
      #($urandom_range(1, 9) * 1ns);
      echo_rst_n = 1'b1;
    end
  end

  initial begin
    process::self().srandom(seed + 4);
    repeat (6) @(posedge core_clk);
    #1ns;
    core_rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      if (core_reset_interval > 0 && $urandom_range(1, core_reset_interval) == 1) begin
        #($urandom_range(1, 7) * 1ns);
        core_rst_n = 1'b0;
        core_resets++;
        repeat ($urandom_range(4, 9)) @(posedge core_clk);
        #($urandom_range(1, 7) * 1ns);
        core_rst_n = 1'b1;
        cut_packets = $urandom_range(0, 1);
      end
    end

    $display("random: seed %0d, %0d cycles, %0d beats in, %0d beats out, %0d lines, %0d core resets, %0d echo resets",
             seed, cycles, beats_in, beats_out, lines_out, core_resets, echo_resets);
    if (lines_out > 0)
      $display("random: PASS");
    else
      $error("random: FAIL, no line was output");
    $finish;
  end

endmodule
