  task automatic test_hold_join();
    fail("hold_join: not written");
  endtask

  task automatic test_common_pause();
    fail("common_pause: not written");
  endtask

