module slew_small (clk,
    d,
    enable,
    scan_en,
    q);
 input clk;
 input d;
 input enable;
 input scan_en;
 output q;

 wire clk_root;
 wire clk_gated;
 wire first_qn;
 wire second_qn;

 BUFx12f_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clk_root));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk_root),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(clk_gated));
 DFFHQNx1_ASAP7_75t_R first (.CLK(clk_root),
    .D(d),
    .QN(first_qn));
 DFFHQNx1_ASAP7_75t_R second (.CLK(clk_gated),
    .D(first_qn),
    .QN(second_qn));
 fakeram7_256x32 bank (.clk(clk_root),
    .ce_in(first_qn),
    .we_in(second_qn));
 BUFx2_ASAP7_75t_R output_buffer (.A(second_qn),
    .Y(q));
endmodule
