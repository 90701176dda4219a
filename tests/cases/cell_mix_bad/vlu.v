module vlu (clk,
    scan_en,
    scan_in,
    scan_out,
    ready);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 output ready;

 wire _000001_;
 wire _000002_;
 wire _000003_;
 wire _000004_;
 wire _000005_;
 wire _000006_;
 wire _000007_;
 wire _000008_;
 wire net1;
 wire net2;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 TAPCELL_ASAP7_75t_R TAP_2 ();
 SDFHx1_ASAP7_75t_L \u_dispatch.ready$_DFF_P_  (.CLK(clk),
    .QN(_000001_),
    .D(_000004_),
    .SE(scan_en),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_L \u_dispatch.count$_DFF_P_  (.CLK(clk),
    .QN(_000002_),
    .D(_000005_),
    .SE(scan_en),
    .SI(_000001_));
 INVx1_ASAP7_75t_R _100_ (.A(_000001_),
    .Y(_000003_));
 AND2x2_ASAP7_75t_R _101_ (.A(_000003_),
    .B(_000002_),
    .Y(_000004_));
 OR2x2_ASAP7_75t_L _102_ (.A(_000003_),
    .B(_000002_),
    .Y(_000006_));
 INVx1_ASAP7_75t_SL _103_ (.A(_000006_),
    .Y(_000005_));
 NAND2xp5_ASAP7_75t_SL _104_ (.A(_000004_),
    .B(_000006_),
    .Y(_000007_));
 BUFx2_ASAP7_75t_SL rebuffer1 (.A(_000007_),
    .Y(ready));
 INVx2_ASAP7_75t_SL _105_ (.A(_000002_),
    .Y(_000008_));
 INVx2_ASAP7_75t_R output2 (.A(_000008_),
    .Y(scan_out));
 TIELOx1_ASAP7_75t_L \u_spare_core.g_group[0].u_and_1  (.L(net1));
 TIELOx1_ASAP7_75t_L \u_spare_core.g_group[0].u_and_2  (.L(net2));
endmodule
