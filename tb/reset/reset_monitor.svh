// Reset check bookkeeping

localparam int REPORT_LIMIT = 20;

int first_unknown [RESET_GROUP_COUNT];
int worst_unknown [RESET_GROUP_COUNT];
int checked_cycles = 0;
int unknown_cycles = 0;
int reset_checked_cycles [2];
int reset_unknown_cycles [2];
int first_checked_cycle = -1;
int last_checked_cycle = -1;
bit named_in_reset [2];
bit named_after_reset = 0;
string failure = "";

// Name one unknown signal
task automatic reset_unknown(input string name, input logic value, input int limit, inout int unknown);
  unknown++;
  if (unknown <= limit)
    $display("reset-sim:   unknown %s = %b", name, value);
endtask

// Check the control outputs of one clock domain while its reset is asserted
task automatic check_in_reset(input int group, input int cycle);
  int unknown;
  reset_check_group(group, named_in_reset[group] ? 0 : REPORT_LIMIT, unknown);
  reset_checked_cycles[group]++;
  if (unknown != 0) begin
    if (!named_in_reset[group])
      $display("reset-sim: %0d %s unknown in reset at cycle %0d", unknown, reset_group_name(group), cycle);
    named_in_reset[group] = 1;
    reset_unknown_cycles[group]++;
  end
endtask

// Check every group after the reset
task automatic check_after_reset(input int cycle);
  int unknown;
  int total;
  total = 0;
  for (int group = 0; group < RESET_GROUP_COUNT; group++) begin
    reset_check_group(group, named_after_reset ? 0 : REPORT_LIMIT, unknown);
    if (checked_cycles == 0)
      first_unknown[group] = unknown;
    if (unknown > worst_unknown[group])
      worst_unknown[group] = unknown;
    total += unknown;
  end
  if (checked_cycles == 0) begin
    first_checked_cycle = cycle;
    reset_count_other();
    for (int index = 0; index < RESET_OTHER_COUNT; index++)
      other_first_unknown[index] = other_unknown[index];
  end
  last_checked_cycle = cycle;
  checked_cycles++;
  if (total != 0) begin
    if (!named_after_reset)
      $display("reset-sim: %0d checked signals unknown at cycle %0d", total, cycle);
    named_after_reset = 1;
    unknown_cycles++;
  end
  if (checked_cycles % 100 == 0)
    $display("reset-sim: %0d cycles checked after reset, %0d with an unknown signal", checked_cycles, unknown_cycles);
endtask

// Stop the run with a reason
task automatic abort_reset(input string level, input string reason);
  failure = reason;
  report_reset(level);
endtask

// Print the groups and the verdict, and exit non-zero on a failure
task automatic report_reset(input string level);
  int signals;
  signals = 0;
  $display("reset-sim: %-36s %8s %14s %14s", "checked group", "signals", "first unknown", "worst unknown");
  for (int group = 0; group < RESET_GROUP_COUNT; group++) begin
    $display("reset-sim: %-36s %8d %14d %14d", reset_group_name(group), reset_group_size(group), first_unknown[group], worst_unknown[group]);
    signals += reset_group_size(group);
  end
  for (int group = RESET_CORE_OUTPUTS; group <= RESET_RING_OUTPUTS; group++)
    $display("reset-sim: %s checked in %0d cycles of their clock during the resets, unknown in %0d", reset_group_name(group), reset_checked_cycles[group], reset_unknown_cycles[group]);
  if (checked_cycles != 0)
    reset_count_other();
  $display("reset-sim: %-62s %6s %6s %6s", "flip-flops not checked and unknown after reset", "first", "last", "of");
  for (int index = 0; index < RESET_OTHER_COUNT; index++) begin
    if (other_first_unknown[index] != 0 || other_unknown[index] != 0)
      $display("reset-sim:   %-60s %6d %6d %6d", reset_other_name(index), other_first_unknown[index], other_unknown[index], reset_other_size(index));
  end
  if (failure == "" && checked_cycles == 0)
    failure = "no cycle was checked after reset";
  if (failure == "" && (reset_checked_cycles[RESET_CORE_OUTPUTS] == 0 || reset_checked_cycles[RESET_RING_OUTPUTS] == 0))
    failure = "the control outputs were not checked in reset";
  if (failure == "" && (unknown_cycles != 0 || reset_unknown_cycles[RESET_CORE_OUTPUTS] != 0 || reset_unknown_cycles[RESET_RING_OUTPUTS] != 0))
    failure = $sformatf("unknown signals in %0d cycles after reset, and in %0d clk and %0d ring_clk cycles in reset",
                        unknown_cycles, reset_unknown_cycles[RESET_CORE_OUTPUTS], reset_unknown_cycles[RESET_RING_OUTPUTS]);
  if (failure == "") begin
    $display("reset-sim %s: PASS, %0d signals in %0d groups known in all %0d cycles from cycle %0d to %0d",
             level, signals, RESET_GROUP_COUNT, checked_cycles, first_checked_cycle, last_checked_cycle);
    $finish;
  end else begin
    $display("reset-sim %s: FAIL, %s", level, failure);
    $fatal(1);
  end
endtask
