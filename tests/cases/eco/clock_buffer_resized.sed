# expect: register or clock cell clkbuf_0_clk changed
/- clkbuf_0_clk / s/BUFx24_ASAP7_75t_SL/BUFx16f_ASAP7_75t_SL/
