`timescale 1ns/1ps

// Counts the core_clk edges of the bench's steady window at which a condition holds, against the edges
// at which its base holds (every edge by default). The name printed is the unit's path below the design
// and the counter's instance name without its u_ prefix.
module duty_group (
  input logic clock,
  input logic condition,
  input logic base
);

  longint unsigned hits = 0;
  longint unsigned bases = 0;
  longint unsigned hits_before = 0;
  longint unsigned bases_before = 0;
  longint unsigned start_hits = 0;
  longint unsigned start_bases = 0;
  longint unsigned end_hits = 0;
  longint unsigned end_bases = 0;
  realtime previous_edge = -1.0;
  realtime last_end = 0.0;
  bit started = 1'b0;
  string name;

  function automatic string group_name(input string path);
    string result;
    int cut;
    result = path;
    if (result.substr(0, 10) == "bfe_tb.dut.")
      result = result.substr(11, result.len() - 1);
    cut = -1;
    for (int place = 0; place + 9 < result.len(); place++)
      if (result.substr(place, place + 9) == ".u_duty.u_")
        cut = place;
    if (cut < 0)
      return result;
    return {result.substr(0, cut), result.substr(cut + 10, result.len() - 1)};
  endfunction

  initial name = group_name($sformatf("%m"));

  // The bench sets steady_start and steady_end at a core_clk edge, in the same time step as this block,
  // so a bound is taken one edge later, with the counts from before the edge at which it was set.
  always @(posedge clock) begin
    if (!started && bfe_tb.steady_start > 0.0 && bfe_tb.steady_start < $realtime) begin
      if (bfe_tb.steady_start != previous_edge)
        $error("DUTY %s: steady_start %0t is not the edge before %0t", name, bfe_tb.steady_start, $realtime);
      started = 1'b1;
      start_hits = hits_before;
      start_bases = bases_before;
    end
    if (bfe_tb.steady_end > last_end && bfe_tb.steady_end < $realtime) begin
      if (bfe_tb.steady_end != previous_edge)
        $error("DUTY %s: steady_end %0t is not the edge before %0t", name, bfe_tb.steady_end, $realtime);
      last_end = bfe_tb.steady_end;
      end_hits = hits_before;
      end_bases = bases_before;
    end

    previous_edge = $realtime;
    hits_before = hits;
    bases_before = bases;
    if (base === 1'b1) begin
      bases++;
      if (condition === 1'b1) hits++;
    end
  end

  final begin
    if (!started || last_end <= bfe_tb.steady_start || end_bases == start_bases)
      $display("DUTY %s none", name);
    else
      $display("DUTY %s %.4f %0d/%0d", name, real'(end_hits - start_hits) / real'(end_bases - start_bases),
               end_hits - start_hits, end_bases - start_bases);
  end

endmodule

module lane_duty (
  input logic       clock,
  input logic       operand_valid,
  input logic [7:4] valid,
  input logic       butterfly_4
);

  duty_group u_stage4 (.clock(clock), .condition(operand_valid), .base(1'b1));
  duty_group u_stage5 (.clock(clock), .condition(valid[4]), .base(1'b1));
  duty_group u_stage6 (.clock(clock), .condition(valid[5]), .base(1'b1));
  duty_group u_stage7 (.clock(clock), .condition(valid[6]), .base(1'b1));
  duty_group u_stage8 (.clock(clock), .condition(valid[7]), .base(1'b1));
  duty_group u_sum_path (.clock(clock), .condition(valid[4] && butterfly_4), .base(1'b1));

endmodule

module blender_duty (
  input logic       clock,
  input logic       out_valid,
  input logic [5:1] stage_valid,
  input logic       head,
  input logic       head_3,
  input logic       line_end,
  input logic       overlap_request,
  input logic       seam_request
);

  duty_group u_stage1 (.clock(clock), .condition(out_valid), .base(1'b1));
  duty_group u_stage2 (.clock(clock), .condition(stage_valid[1]), .base(1'b1));
  duty_group u_stage3 (.clock(clock), .condition(stage_valid[2]), .base(1'b1));
  duty_group u_stage4 (.clock(clock), .condition(stage_valid[3]), .base(1'b1));
  duty_group u_stage5 (.clock(clock), .condition(stage_valid[4]), .base(1'b1));
  duty_group u_stage6 (.clock(clock), .condition(stage_valid[5]), .base(1'b1));
  duty_group u_head (.clock(clock), .condition(out_valid && head), .base(1'b1));
  duty_group u_head_stage4 (.clock(clock), .condition(stage_valid[3] && head_3), .base(1'b1));
  duty_group u_tail (.clock(clock), .condition(out_valid && line_end), .base(1'b1));
  duty_group u_overlap_enable (.clock(clock), .condition(overlap_request), .base(1'b1));
  duty_group u_seam_enable (.clock(clock), .condition(seam_request), .base(1'b1));

endmodule

module phase_duty (
  input logic clock,
  input logic prep_valid,
  input logic prep_second,
  input logic issue_valid,
  input logic issue_rotate
);

  duty_group u_pending (.clock(clock), .condition(prep_valid || prep_second), .base(1'b1));
  duty_group u_phase_step (.clock(clock), .condition(issue_valid && issue_rotate), .base(1'b1));
  duty_group u_table_read (.clock(clock), .condition(issue_valid), .base(1'b1));

endmodule

module crossbar_duty (
  input logic clock,
  input logic read_load,
  input logic lane_valid
);

  duty_group u_load_sample (.clock(clock), .condition(read_load && lane_valid), .base(1'b1));

endmodule

// a read repeats when its table word is the one of the table's previous read
module table_duty (
  input logic       clock,
  input logic       read_en,
  input logic [8:0] read_address,
  input logic       fill_en
);

  logic       seen = 1'b0;
  logic [8:0] last_address = '0;
  logic       repeat_read;

  assign repeat_read = read_en && seen && read_address == last_address;

  always @(posedge clock)
    if (read_en === 1'b1) begin
      seen <= 1'b1;
      last_address <= read_address;
    end

  duty_group u_read (.clock(clock), .condition(read_en), .base(1'b1));
  duty_group u_repeat_of_reads (.clock(clock), .condition(repeat_read), .base(read_en));
  duty_group u_fill (.clock(clock), .condition(fill_en), .base(1'b1));

endmodule

module fill_duty (
  input logic clock,
  input logic rotating,
  input logic result,
  input logic fill
);

  duty_group u_rotate (.clock(clock), .condition(rotating), .base(1'b1));
  duty_group u_result (.clock(clock), .condition(result), .base(1'b1));
  duty_group u_fill_word (.clock(clock), .condition(fill), .base(1'b1));

endmodule

module address_duty (
  input logic       clock,
  input logic       issue_valid,
  input logic [6:0] stage_valid,
  input logic       write_pass
);

  duty_group u_issue (.clock(clock), .condition(issue_valid), .base(1'b1));
  duty_group u_stage1 (.clock(clock), .condition(stage_valid[0]), .base(1'b1));
  duty_group u_stage2 (.clock(clock), .condition(stage_valid[1]), .base(1'b1));
  duty_group u_stage3 (.clock(clock), .condition(stage_valid[2]), .base(1'b1));
  duty_group u_stage4 (.clock(clock), .condition(stage_valid[3]), .base(1'b1));
  duty_group u_stage5 (.clock(clock), .condition(stage_valid[4]), .base(1'b1));
  duty_group u_stage6 (.clock(clock), .condition(stage_valid[5]), .base(1'b1));
  duty_group u_stage7 (.clock(clock), .condition(stage_valid[6]), .base(1'b1));
  duty_group u_write (.clock(clock), .condition(write_pass), .base(1'b1));

endmodule

module sequencer_duty (
  input logic clock,
  input logic prep_load,
  input logic take,
  input logic output_issue,
  input logic first_output
);

  duty_group u_prep (.clock(clock), .condition(prep_load), .base(1'b1));
  duty_group u_line (.clock(clock), .condition(take), .base(1'b1));
  duty_group u_beat (.clock(clock), .condition(output_issue), .base(1'b1));
  duty_group u_output_controls (.clock(clock), .condition(first_output), .base(1'b1));

endmodule

module bank_duty (
  input logic clock,
  input logic read_en,
  input logic write_en
);

  duty_group u_read (.clock(clock), .condition(read_en), .base(1'b1));
  duty_group u_write (.clock(clock), .condition(write_en), .base(1'b1));

endmodule

// units
bind bfe_lane lane_duty u_duty (
  .clock(clk), .operand_valid(operand_valid), .valid({valid_7, valid_6, valid_5, valid_4}), .butterfly_4(butterfly_4)
);

bind bfe_blender blender_duty u_duty (
  .clock(clk), .out_valid(out_valid), .stage_valid(stage_valid[5:1]), .head(head), .head_3(control[3].head),
  .line_end(line_end), .overlap_request(out_valid && (head || withheld)),
  .seam_request(seam_wr_en || (out_valid && head && seam_valid))
);

bind bfe_phase_gen phase_duty u_duty (
  .clock(clk), .prep_valid(prep_valid), .prep_second(prep_second), .issue_valid(issue_valid), .issue_rotate(issue_rotate)
);

// the lane valid is taken from the address generator beside the crossbar
bind bfe_read_crossbar crossbar_duty u_duty (
  .clock(clk), .read_load(read_load), .lane_valid(u_address_gen.lane_valid)
);

bind bfe_twiddle_table table_duty u_duty (
  .clock(clk), .read_en(read_en), .read_address(read_index[8:0]), .fill_en(fill_en)
);

bind bfe_table_fill fill_duty u_duty (
  .clock(clk), .rotating(rotating), .result(rotating && iteration == 5'(ITERATIONS)), .fill(result_valid || mirror)
);

bind bfe_address_gen address_duty u_duty (
  .clock(clk), .issue_valid(issue_valid), .stage_valid(stage_valid[6:0]), .write_pass(write_pass)
);

bind bfe_sequencer sequencer_duty u_duty (
  .clock(clk), .prep_load(!prep_busy && (focus_request || mid_request || reramp_request || deramp_request)),
  .take(take), .output_issue(can_issue && is_output), .first_output(first_output)
);

bind bfe_bank bank_duty u_duty (
  .clock(clk), .read_en(read_en), .write_en(write_en)
);
