# BANK 9 READ CLOCK TAKEN BEFORE ITS GATE
/^ *fakeregfile_128x64 \\u_banks\.banks\[9\]\.u_bank\.u_macro /,/);/s/\.rclk([^)]*)/.rclk(core_clock)/
