  task automatic test_log_empty();
    fail("log_empty: not written");
  endtask

  task automatic test_overflow_mark();
    fail("overflow_mark: not written");
  endtask

