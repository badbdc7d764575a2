// ----------------------------------------------------------------------------
// issue_probe.sv : issue spacing against history table changes
// ----------------------------------------------------------------------------

module issue_probe (
  input         clk,
  input         rst,
  input         issue_valid,
  input [139:0] history_bv,
  input [2:0]   history_count
);

  // The predictor builder reads the snapshot of a block at E + 2, and the
  // next block may load its own at the end of that cycle. A block issued two
  // cycles after the previous one, with the table changed between, shows
  // that the earlier block kept its own snapshot.
  int unsigned  issues;
  int unsigned  close_issues;
  int unsigned  changed_issues;
  int unsigned  since_issue;
  logic [142:0] issue_history;

  initial begin
    issues         = 0;
    close_issues   = 0;
    changed_issues = 0;
    since_issue    = 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      since_issue = 0;
    end
    else if (issue_valid) begin
      issues++;
      if (since_issue == 2) begin
        close_issues++;
        if ({history_count, history_bv} != issue_history)
          changed_issues++;
      end
      issue_history = {history_count, history_bv};
      since_issue   = 1;
    end
    else if (since_issue != 0) begin
      since_issue++;
    end
  end

  final begin
    $display("issue probe: %0d issues, %0d two cycles after the previous, %0d of them with the history changed",
             issues, close_issues, changed_issues);
  end

endmodule

bind ibc_pred issue_probe u_issue_probe (.*);
