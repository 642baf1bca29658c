  // tree-table commits against completions, and the longest timeouts
  task test_table_cases();
  endtask

  task test_timeout_limit();
    power_on_reset();
  endtask
