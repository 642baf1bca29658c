  // the scanner and held results on a busy slice
  task test_load_cases();
  endtask

  task test_rate_windows();
    power_on_reset();
  endtask

  task test_repairs();
    power_on_reset();
    test_table_cases();
    test_load_cases();
  endtask
