s/ ( u_regs\.source_id\\\[0\\\]\$_DFFE_PP_ CLK )//
