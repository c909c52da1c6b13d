  // CONFORMANCE TESTS
  // Races at the meeting points of the interface, one run each.
  bit conformance_known;

  `include "site_results.svh"
  `include "lane_join.svh"
  `include "log_status.svh"
  `include "lane_drop.svh"
  `include "register_reads.svh"

  task automatic conformance_test(string name, output bit known);
    known = 1'b1;
    case (name)
      "site_mask_pins": test_site_mask_pins();
      "clear_traffic": test_clear_traffic();
      "hold_join": test_hold_join();
      "common_pause": test_common_pause();
      "split_pause": test_split_pause();
      "rejoin_pause": test_rejoin_pause();
      "slip_time": test_slip_time();
      "log_empty": test_log_empty();
      "overflow_mark": test_overflow_mark();
      "drop_depth": test_drop_depth();
      "delay_readback": test_delay_readback();
      default: known = 1'b0;
    endcase
  endtask
