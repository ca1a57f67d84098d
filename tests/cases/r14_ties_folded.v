// ----------------------------------------------------------------------------
// r14_ties_folded.v : broken netlist for the spare_check.py self-test
// ----------------------------------------------------------------------------
//
// Written as the layout tool writes a netlist. Bit 8 of the read data takes a
// constant through an assign in place of its TIELO, which then drives nothing,
// bit 11 reads bit 10's tie beside its own, and the island u_cmd.u_spare has
// no XOR2. Bits 9 and 10 are correct.

module sgpm (clk,
    hsel,
    ahb_hrdata);
 input clk;
 input hsel;
 output [31:0] ahb_hrdata;

 wire read;
 wire read_n;
 wire config_bit0;
 wire rev_dangle_0;
 wire rev_dangle_1;
 wire rev_dangle_2;
 wire rev_dangle_3;
 wire \u_regs.revision[0] ;
 wire \u_regs.revision[1] ;
 wire \u_regs.revision[2] ;
 wire \u_regs.revision[3] ;
 wire \u_cmd.u_spare.tie_lo ;

 TIELOx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[0].u_lo  (.L(\u_regs.revision[0] ));
 TIEHIx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[0].u_hi  (.H(rev_dangle_0));
 TIELOx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[1].u_lo  (.L(rev_dangle_1));
 TIEHIx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[1].u_hi  (.H(\u_regs.revision[1] ));
 TIELOx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[2].u_lo  (.L(\u_regs.revision[2] ));
 TIEHIx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[2].u_hi  (.H(rev_dangle_2));
 TIELOx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[3].u_lo  (.L(\u_regs.revision[3] ));
 TIEHIx1_ASAP7_75t_L \u_regs.u_rev_id.g_bit[3].u_hi  (.H(rev_dangle_3));

 DFFHQNx1_ASAP7_75t_L \u_regs.data_read$_DFF_P_  (.CLK(clk),
    .D(hsel),
    .QN(read_n));
 INVx1_ASAP7_75t_L _101_ (.A(read_n),
    .Y(read));
 AND2x2_ASAP7_75t_R _102_ (.A(read),
    .B(1'b0),
    .Y(config_bit0));
 AND2x2_ASAP7_75t_R _103_ (.A(read),
    .B(\u_regs.revision[1] ),
    .Y(ahb_hrdata[9]));
 AND2x2_ASAP7_75t_R _104_ (.A(read),
    .B(\u_regs.revision[2] ),
    .Y(ahb_hrdata[10]));
 AO21x1_ASAP7_75t_R _105_ (.A1(read),
    .A2(\u_regs.revision[3] ),
    .B(\u_regs.revision[2] ),
    .Y(ahb_hrdata[11]));

 TIELOx1_ASAP7_75t_L \u_cmd.u_spare.u_tie  (.L(\u_cmd.u_spare.tie_lo ));
 SDFHx1_ASAP7_75t_L \u_cmd.u_spare.u_flop_0  (.CLK(clk),
    .D(\u_cmd.u_spare.tie_lo ),
    .SE(1'b0),
    .SI(1'b0),
    .QN());
 SDFHx1_ASAP7_75t_L \u_cmd.u_spare.u_flop_1  (.CLK(clk),
    .D(\u_cmd.u_spare.tie_lo ),
    .SE(1'b0),
    .SI(1'b0),
    .QN());
 INVx1_ASAP7_75t_L \u_cmd.u_spare.u_inv_0  (.A(\u_cmd.u_spare.tie_lo ));
 INVx1_ASAP7_75t_L \u_cmd.u_spare.u_inv_1  (.A(\u_cmd.u_spare.tie_lo ));
 BUFx2_ASAP7_75t_L \u_cmd.u_spare.u_buf_0  (.A(\u_cmd.u_spare.tie_lo ));
 BUFx2_ASAP7_75t_L \u_cmd.u_spare.u_buf_1  (.A(\u_cmd.u_spare.tie_lo ));
 NAND2x1_ASAP7_75t_L \u_cmd.u_spare.u_nand2_0  (.A(\u_cmd.u_spare.tie_lo ),
    .B(\u_cmd.u_spare.tie_lo ));
 NAND2x1_ASAP7_75t_L \u_cmd.u_spare.u_nand2_1  (.A(\u_cmd.u_spare.tie_lo ),
    .B(\u_cmd.u_spare.tie_lo ));
 NOR2x1_ASAP7_75t_L \u_cmd.u_spare.u_nor2_0  (.A(\u_cmd.u_spare.tie_lo ),
    .B(\u_cmd.u_spare.tie_lo ));
 AOI22x1_ASAP7_75t_L \u_cmd.u_spare.u_aoi22_0  (.A1(\u_cmd.u_spare.tie_lo ),
    .A2(\u_cmd.u_spare.tie_lo ),
    .B1(\u_cmd.u_spare.tie_lo ),
    .B2(\u_cmd.u_spare.tie_lo ));
 OAI22x1_ASAP7_75t_L \u_cmd.u_spare.u_oai22_0  (.A1(\u_cmd.u_spare.tie_lo ),
    .A2(\u_cmd.u_spare.tie_lo ),
    .B1(\u_cmd.u_spare.tie_lo ),
    .B2(\u_cmd.u_spare.tie_lo ));

 assign ahb_hrdata[8] = config_bit0;
 assign ahb_hrdata[7:0] = {4'h0, 4'b0000};
 assign ahb_hrdata[31:12] = 20'd0;
endmodule
