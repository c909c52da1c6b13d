  task automatic test_site_mask_pins();
    fail("site_mask_pins: not written");
  endtask

  task automatic test_clear_traffic();
    fail("clear_traffic: not written");
  endtask

