// A clock gate whose output drives nothing, which the gate count must refuse
module shr (clk_core, pclk, enable, scan_en, data, q);
 input clk_core;
 input pclk;
 input enable;
 input scan_en;
 input data;
 output q;
 wire gated;
 wire idle;

 sg13g2_slgcp_1 \u_unit.clockgate$_1  (.GATE(enable),
    .SCE(scan_en),
    .CLK(clk_core),
    .GCLK(idle));
 sg13g2_sdfrbpq_1 \u_unit.value$_DFF_  (.Q(q),
    .CLK(clk_core),
    .D(data),
    .RESET_B(enable),
    .SCD(data),
    .SCE(scan_en));
endmodule
