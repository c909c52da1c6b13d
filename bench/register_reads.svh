  // DELAY READ-BACK
  // Each delay register is written with values of its own and read back, in two passes, so
  // that a register whose read picks another's word or none shows.
  task automatic test_delay_readback();
    logic [31:0] word;
    logic [31:0] value;
    power_up();
    start_session(24'h000000);
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 6; k++) begin
        word = '0;
        for (int j = 0; j < 4; j++) word[8 * j +: 7] = 7'((37 * pass + 4 * k + j + 1) % ALIGN_DEPTH);
        reg_write(REG_DELAY + k, word);
      end
      for (int k = 0; k < 6; k++) reg_read(REG_DELAY + k, value);
    end
    finish_run();
  endtask
