# Written by eco/setup_margin.tcl (ECO_STEP=search); make applies it with ECO_STEP=apply
# Setup margin 0.1 ns. Worst slack in the search session, before and after:
#   setup slow1 on build/fill_parasitics/eco1/slow_1p08V_125C.spef  -0.2341 -> +0.0620 ns
#   setup slow2 on build/setup_search/slow_1p08V_125C.x1.10.spef  -0.2767 -> -0.0133 ns
#   hold  fast on build/signoff/mattole_fwd_eco1/parasitics/fast_1p32V_m40C.spef  +0.0391 -> +0.0391 ns
# resize INSTANCE FROM TO X Y ORIENT (database units), remove FILL, route NET
resize _098715_ sg13g2_nor3_1 sg13g2_nor3_2 418080 665280 MX
resize _100060_ sg13g2_nand2_1 sg13g2_nand2_2 344160 729540 R0
resize _100471_ sg13g2_inv_1 sg13g2_inv_2 1118400 812700 R0
resize _101746_ sg13g2_nor3_1 sg13g2_nor3_2 1464480 325080 MX
resize _108790_ sg13g2_inv_1 sg13g2_inv_4 1457760 328860 R0
resize _108822_ sg13g2_nand2_1 sg13g2_nand2_2 1350240 400680 MX
resize _114162_ sg13g2_inv_1 sg13g2_inv_2 932160 279720 MX
resize _114166_ sg13g2_a21oi_1 sg13g2_a21oi_2 933600 272160 MX
resize _131828_ sg13g2_inv_1 sg13g2_inv_2 407040 1118880 MX
resize _132753_ sg13g2_nand2_1 sg13g2_nand2_2 756960 332640 MX
resize _136999_ sg13g2_nor2_1 sg13g2_nor2_2 942240 1209600 MX
resize _148210_ sg13g2_a21oi_1 sg13g2_a21oi_2 456000 763560 MX
resize _148297_ sg13g2_inv_2 sg13g2_inv_4 516000 756000 MX
resize _148332_ sg13g2_a21oi_1 sg13g2_a21oi_2 526560 740880 MX
resize _148545_ sg13g2_a21oi_1 sg13g2_a21oi_2 494400 774900 R0
resize _164922_ sg13g2_nand2_1 sg13g2_nand2_2 338880 929880 MX
resize _164939_ sg13g2_nand2_1 sg13g2_nand2_2 339360 960120 MX
resize _166096_ sg13g2_nand2_1 sg13g2_nand2_2 749760 914760 MX
resize _183158_ sg13g2_nor2b_1 sg13g2_nor2b_2 613920 892080 MX
resize _186307_ sg13g2_inv_1 sg13g2_inv_2 1197600 230580 R0
resize _187342_ sg13g2_a21oi_1 sg13g2_a21oi_2 219840 695520 MX
resize fanout28442 sg13g2_buf_1 sg13g2_buf_4 527520 756000 MX
resize fanout29823 sg13g2_buf_1 sg13g2_buf_2 438240 892080 MX
resize fanout29840 sg13g2_buf_2 sg13g2_buf_4 1401600 249480 MX
resize fanout29853 sg13g2_buf_1 sg13g2_buf_2 1560480 158760 MX
resize g_egress\[0\].u_rewriter.mid_aligned\[120\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 2141760 740880 MX
resize g_egress\[0\].u_rewriter.mid_aligned\[94\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 2184000 729540 R0
resize g_egress\[1\].u_rewriter.crc_state\[12\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1699200 332640 MX
resize g_egress\[1\].u_rewriter.crc_state\[17\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1589280 332640 MX
resize g_egress\[1\].u_rewriter.crc_state\[1\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1758720 328860 R0
resize g_egress\[1\].u_rewriter.crc_state\[21\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1641120 347760 MX
resize g_egress\[1\].u_rewriter.crc_state\[2\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1623840 347760 MX
resize g_egress\[1\].u_rewriter.crc_state\[3\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1604160 336420 R0
resize g_egress\[1\].u_rewriter.crc_state\[5\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1656960 343980 R0
resize g_egress\[2\].u_rewriter.crc_state\[16\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 792000 302400 MX
resize g_egress\[2\].u_rewriter.crc_state\[5\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 916320 268380 R0
resize g_egress\[2\].u_rewriter.mid_aligned\[125\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1271040 389340 R0
resize place20419 sg13g2_buf_2 sg13g2_buf_8 492000 737100 R0
resize place20473 sg13g2_buf_1 sg13g2_buf_2 605280 733320 MX
resize place20806 sg13g2_buf_2 sg13g2_buf_8 1350720 396900 R0
resize place20846 sg13g2_buf_2 sg13g2_buf_4 903360 1111320 MX
resize place20887 sg13g2_buf_2 sg13g2_buf_4 1327200 283500 R0
resize place20911 sg13g2_buf_4 sg13g2_buf_8 770400 619920 MX
resize place21212 sg13g2_buf_1 sg13g2_buf_2 1428960 347760 MX
resize place21374 sg13g2_buf_2 sg13g2_buf_8 1500000 336420 R0
resize place21380 sg13g2_buf_1 sg13g2_buf_2 1348800 325080 MX
resize place21386 sg13g2_buf_4 sg13g2_buf_8 1459200 332640 MX
resize place22272 sg13g2_buf_4 sg13g2_buf_8 348000 740880 MX
resize place22970 sg13g2_buf_2 sg13g2_buf_4 798720 275940 R0
resize place22977 sg13g2_buf_1 sg13g2_buf_2 768000 309960 MX
resize place24013 sg13g2_buf_1 sg13g2_buf_4 932160 1209600 MX
resize place24240 sg13g2_buf_1 sg13g2_buf_2 1544640 306180 R0
resize place24242 sg13g2_buf_2 sg13g2_buf_4 1582080 309960 MX
resize place25436 sg13g2_buf_1 sg13g2_buf_2 1562880 306180 R0
resize place25496 sg13g2_buf_2 sg13g2_buf_4 297120 631260 R0
resize place25576 sg13g2_buf_1 sg13g2_buf_2 779520 294840 MX
resize place25774 sg13g2_buf_2 sg13g2_buf_4 441120 113400 MX
resize place25795 sg13g2_buf_2 sg13g2_buf_4 451200 34020 R0
resize place25797 sg13g2_buf_2 sg13g2_buf_4 447840 52920 MX
resize place25959 sg13g2_buf_2 sg13g2_buf_4 663360 18900 R0
resize place26959 sg13g2_buf_2 sg13g2_buf_4 602400 650160 MX
resize place26960 sg13g2_buf_4 sg13g2_buf_8 470880 653940 R0
resize place27016 sg13g2_buf_1 sg13g2_buf_2 808800 238140 R0
resize place27085 sg13g2_buf_1 sg13g2_buf_2 1571520 328860 R0
resize place27110 sg13g2_buf_1 sg13g2_buf_4 1588800 321300 R0
resize place27194 sg13g2_buf_1 sg13g2_buf_2 2270400 548100 R0
remove FILLER_100_2663
remove FILLER_102_2799
remove FILLER_103_2797
remove FILLER_11_918
remove FILLER_142_4714
remove FILLER_161_1593
remove FILLER_164_604
remove FILLER_164_606
remove FILLER_169_1240
remove FILLER_170_969
remove FILLER_173_856
remove FILLER_181_443
remove FILLER_190_4565
remove FILLER_190_701
remove FILLER_191_1245
remove FILLER_192_1010
remove FILLER_193_1082
remove FILLER_193_4477
remove FILLER_193_713
remove FILLER_197_1059
remove FILLER_197_1083
remove FILLER_199_935
remove FILLER_202_1015
remove FILLER_212_2313
remove FILLER_233_1264
remove FILLER_233_897
remove FILLER_239_1546
remove FILLER_243_690
remove FILLER_251_691
remove FILLER_27_904
remove FILLER_291_1867
remove FILLER_293_831
remove FILLER_2_1367
remove FILLER_2_1369
remove FILLER_317_1926
remove FILLER_317_1947
remove FILLER_39_3235
remove FILLER_58_2478
remove FILLER_60_1669
remove FILLER_63_2905
remove FILLER_68_1924
remove FILLER_69_1930
remove FILLER_6_925
remove FILLER_70_1649
remove FILLER_71_1925
remove FILLER_72_2750
remove FILLER_75_1608
remove FILLER_77_1665
remove FILLER_78_3202
remove FILLER_78_3240
remove FILLER_79_1584
remove FILLER_79_3281
remove FILLER_82_3294
remove FILLER_83_2794
remove FILLER_83_3036
remove FILLER_84_3020
remove FILLER_84_3022
remove FILLER_84_3258
remove FILLER_84_3679
remove FILLER_85_1561
remove FILLER_85_3028
remove FILLER_85_3326
remove FILLER_85_3555
remove FILLER_86_3110
remove FILLER_86_3357
remove FILLER_88_3467
remove FILLER_89_2961
remove FILLER_89_3398
remove FILLER_89_3434
route _006405_
route _006580_
route _006582_
route _009236_
route _009238_
route _009384_
route _010145_
route _010146_
route _014840_
route _015156_
route _016113_
route _016163_
route _016236_
route _016333_
route _016336_
route _016338_
route _016559_
route _017662_
route _017683_
route _018092_
route _018094_
route _018979_
route _019000_
route _019030_
route _019060_
route _019322_
route _019327_
route _019363_
route _019365_
route _020018_
route _026206_
route _026233_
route _026236_
route _026238_
route _031423_
route _031425_
route _031427_
route _031429_
route _048661_
route _049355_
route _049498_
route _049536_
route _050072_
route _052911_
route _053618_
route _053620_
route _064117_
route _064119_
route _064195_
route _064228_
route _064230_
route _064419_
route _064421_
route _079420_
route _079437_
route _080589_
route g_egress\[0\].u_rewriter.crc_state\[12\]
route g_egress\[0\].u_rewriter.mid_aligned\[120\]
route g_egress\[0\].u_rewriter.mid_aligned\[94\]
route g_egress\[1\].u_rewriter.crc_state\[12\]
route g_egress\[1\].u_rewriter.crc_state\[17\]
route g_egress\[1\].u_rewriter.crc_state\[1\]
route g_egress\[1\].u_rewriter.crc_state\[21\]
route g_egress\[1\].u_rewriter.crc_state\[2\]
route g_egress\[1\].u_rewriter.crc_state\[3\]
route g_egress\[1\].u_rewriter.crc_state\[5\]
route g_egress\[1\].u_rewriter.crc_state\[9\]
route g_egress\[2\].u_rewriter.crc_state\[16\]
route g_egress\[2\].u_rewriter.crc_state\[5\]
route g_egress\[2\].u_rewriter.crc_state\[7\]
route g_egress\[2\].u_rewriter.mid_aligned\[125\]
route g_ingress\[1\].u_ingress.in_keep\[12\]
route g_ingress\[1\].u_ingress.in_sop
route g_ingress\[2\].u_fifo.u_high.wdata\[13\]
route g_ingress\[2\].u_fifo.u_low.wdata\[10\]
route g_ingress\[2\].u_fifo.u_low.wdata\[11\]
route g_ingress\[2\].u_fifo.u_low.wdata\[21\]
route g_ingress\[2\].u_fifo.u_low.wdata\[4\]
route g_ingress\[2\].u_ingress.in_keep\[1\]
route net20328
route net20331
route net20333
route net20362
route net20418
route net20419
route net20423
route net20473
route net20480
route net20484
route net20779
route net20806
route net20846
route net20847
route net20887
route net20911
route net21212
route net21374
route net21380
route net21381
route net21386
route net22161
route net22272
route net22775
route net22970
route net22971
route net22977
route net24013
route net24014
route net24240
route net24242
route net25436
route net25496
route net25497
route net25576
route net25774
route net25776
route net25795
route net25797
route net25935
route net25959
route net26930
route net26959
route net26960
route net26971
route net27016
route net27085
route net27110
route net27111
route net27194
route net28429
route net29809
route net29810
route net29816
route net29817
route net29827
route net29840
