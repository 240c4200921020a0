module hutia_eis (clk, scan_en, unit_enable, other_enable);
  input clk;
  input scan_en;
  input unit_enable;
  input other_enable;
  wire \cache.cache_clk ;
  wire \cache.cache_clk_sram0 ;
  wire clknet_0_clk;
  BUFx12_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  ICGx1_ASAP7_75t_L \cache.unit_gate.icg  (.CLK(clknet_0_clk), .ENA(unit_enable), .SE(scan_en), .GCLK(\cache.cache_clk ));
  ICGx1_ASAP7_75t_L \cache.unit_gate.icg_sram0  (.CLK(clknet_0_clk), .ENA(other_enable), .SE(scan_en), .GCLK(\cache.cache_clk_sram0 ));
  fakeram_256x64 \cache.gather.bank[0].sram.macro  (.clk(\cache.cache_clk_sram0 ), .ce_in(unit_enable));
endmodule
