// Clock gate phase check
`timescale 1ns / 1ps

module clock_gate_check (
    input logic gated_clk
);

  string gate_name;

  // Take the block clock from the bench, not from the gate's clk input. An
  // inner gate's clk input is already a gated clock, and a gate that inverts
  // that input must still be caught.
  wire block_clk = bullhead_rpd_tb.clk;

  // name the gate, not this checker
  initial begin
    gate_name = $sformatf("%m");
    for (int i = gate_name.len() - 1; i > 0; i--)
      if (gate_name[i] == ".") begin
        gate_name = gate_name.substr(0, i - 1);
        break;
      end
  end

  // A gated clock may rise only while the block clock is high. Time 0 is
  // skipped because the bench sets clk there.
  always @(posedge gated_clk)
    if ($time > 0 && gated_clk === 1'b1 && block_clk !== 1'b1)
      $error("gate phase: %s: gated clock rose at %0.3f ns while clk was %b", gate_name, $realtime, block_clk);

endmodule

bind clock_gate clock_gate_check u_phase_check (.gated_clk(gated_clk));
