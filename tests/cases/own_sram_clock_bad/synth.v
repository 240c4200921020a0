module hutia_eis (clk, scan_en, unit_enable, other_enable);
  input clk;
  input scan_en;
  input unit_enable;
  input other_enable;
  wire \cache.cache_clk ;
  ICGx1_ASAP7_75t_L \cache.unit_gate.icg  (.CLK(clk), .ENA(unit_enable), .SE(scan_en), .GCLK(\cache.cache_clk ));
  fakeram_256x64 \cache.gather.bank[0].sram.macro  (.clk(\cache.cache_clk ), .ce_in(unit_enable));
endmodule
