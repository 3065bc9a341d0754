# Written by eco/setup_margin.tcl (ECO_STEP=search); make applies it with ECO_STEP=apply
# Setup margin 0.1 ns. Worst slack in the search session, before and after:
#   setup slow1 on build/fill_parasitics/eco1/with_database_fill/slow_1p08V_125C.spef  -0.3023 -> +0.0730 ns
#   setup slow2 on build/setup_search/slow_1p08V_125C.x1.10.spef  -0.2767 -> +0.0471 ns
#   hold  fast on build/signoff/mattole_fwd_eco1/parasitics/fast_1p32V_m40C.spef  +0.0391 -> +0.0391 ns
# resize INSTANCE FROM TO X Y ORIENT (database units), remove FILL, route NET
resize _098715_ sg13g2_nor3_1 sg13g2_nor3_2 418080 665280 MX
resize _100471_ sg13g2_inv_1 sg13g2_inv_2 1118400 812700 R0
resize _100930_ sg13g2_inv_2 sg13g2_inv_4 1447200 268380 R0
resize _101746_ sg13g2_nor3_1 sg13g2_nor3_2 1464480 325080 MX
resize _108790_ sg13g2_inv_1 sg13g2_inv_2 1457760 328860 R0
resize _108809_ sg13g2_nand2_1 sg13g2_nand2_2 1393440 362880 MX
resize _118750_ sg13g2_nand2_1 sg13g2_nand2_2 1087200 238140 R0
resize _131828_ sg13g2_inv_1 sg13g2_inv_2 407040 1118880 MX
resize _132753_ sg13g2_nand2_1 sg13g2_nand2_2 756960 332640 MX
resize _134689_ sg13g2_nand2_1 sg13g2_nand2_2 632640 782460 R0
resize _138050_ sg13g2_nand2_1 sg13g2_nand2_2 456480 362880 MX
resize _150147_ sg13g2_nor2_1 sg13g2_nor2_2 1425120 207900 R0
resize _150333_ sg13g2_nand2_1 sg13g2_nand2_2 1311360 128520 MX
resize _150462_ sg13g2_nand2_1 sg13g2_nand2_2 1625760 105840 MX
resize _150676_ sg13g2_nand2_1 sg13g2_nand2_2 1547040 154980 R0
resize _151033_ sg13g2_nand2_1 sg13g2_nand2_2 1469760 113400 MX
resize _164893_ sg13g2_nand2_1 sg13g2_nand2_2 420960 933660 R0
resize _164922_ sg13g2_nand2_1 sg13g2_nand2_2 338880 929880 MX
resize _164939_ sg13g2_nand2_1 sg13g2_nand2_2 339360 960120 MX
resize _165052_ sg13g2_nand2_1 sg13g2_nand2_2 771360 888300 R0
resize _165121_ sg13g2_nand2_1 sg13g2_nand2_2 774240 842940 R0
resize _166096_ sg13g2_nand2_1 sg13g2_nand2_2 749760 914760 MX
resize _186307_ sg13g2_inv_1 sg13g2_inv_2 1197600 230580 R0
resize _186507_ sg13g2_a21oi_1 sg13g2_a21oi_2 1237440 635040 MX
resize fanout28442 sg13g2_buf_1 sg13g2_buf_2 527520 756000 MX
resize fanout29823 sg13g2_buf_1 sg13g2_buf_2 438240 892080 MX
resize g_egress\[0\].u_rewriter.mid_aligned\[120\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 2141760 740880 MX
resize g_egress\[0\].u_rewriter.mid_aligned\[94\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 2184000 729540 R0
resize g_egress\[1\].u_rewriter.crc_state\[12\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1699200 332640 MX
resize g_egress\[1\].u_rewriter.crc_state\[17\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1589280 332640 MX
resize g_egress\[1\].u_rewriter.crc_state\[21\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1641120 347760 MX
resize g_egress\[1\].u_rewriter.crc_state\[3\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1604160 336420 R0
resize g_egress\[1\].u_rewriter.crc_state\[5\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 1656960 343980 R0
resize g_egress\[2\].u_rewriter.crc_state\[16\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 792000 302400 MX
resize g_egress\[2\].u_rewriter.crc_state\[5\]_reg sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 916320 268380 R0
resize place20887 sg13g2_buf_2 sg13g2_buf_8 1325280 283500 R0
resize place21212 sg13g2_buf_1 sg13g2_buf_2 1428960 347760 MX
resize place21380 sg13g2_buf_1 sg13g2_buf_2 1348800 325080 MX
resize place21408 sg13g2_buf_1 sg13g2_buf_4 2084640 582120 MX
resize place21530 sg13g2_buf_1 sg13g2_buf_2 1400640 328860 R0
resize place22272 sg13g2_buf_4 sg13g2_buf_8 348000 740880 MX
resize place22970 sg13g2_buf_2 sg13g2_buf_4 798720 275940 R0
resize place22977 sg13g2_buf_1 sg13g2_buf_2 768000 309960 MX
resize place24242 sg13g2_buf_2 sg13g2_buf_4 1582080 309960 MX
resize place25436 sg13g2_buf_1 sg13g2_buf_2 1562880 306180 R0
resize place25496 sg13g2_buf_2 sg13g2_buf_4 297120 631260 R0
resize place25506 sg13g2_buf_2 sg13g2_buf_4 535200 653940 R0
resize place25538 sg13g2_buf_1 sg13g2_buf_2 474240 650160 MX
resize place25576 sg13g2_buf_1 sg13g2_buf_2 779520 294840 MX
resize place25774 sg13g2_buf_2 sg13g2_buf_4 441120 113400 MX
resize place25795 sg13g2_buf_2 sg13g2_buf_4 451200 34020 R0
resize place25797 sg13g2_buf_2 sg13g2_buf_4 447840 52920 MX
resize place25959 sg13g2_buf_2 sg13g2_buf_4 663360 18900 R0
resize place26959 sg13g2_buf_2 sg13g2_buf_4 602400 650160 MX
resize place26960 sg13g2_buf_4 sg13g2_buf_8 470880 653940 R0
resize place27016 sg13g2_buf_1 sg13g2_buf_2 808800 238140 R0
resize place27085 sg13g2_buf_1 sg13g2_buf_2 1571520 328860 R0
resize place27110 sg13g2_buf_1 sg13g2_buf_2 1588800 321300 R0
resize place27194 sg13g2_buf_1 sg13g2_buf_2 2270400 548100 R0
remove FILLER_11_918
remove FILLER_142_4714
remove FILLER_151_4317
remove FILLER_151_4325
remove FILLER_164_604
remove FILLER_164_606
remove FILLER_165_2558
remove FILLER_165_2560
remove FILLER_169_1240
remove FILLER_169_961
remove FILLER_170_1094
remove FILLER_170_1101
remove FILLER_170_969
remove FILLER_173_856
remove FILLER_190_4565
remove FILLER_193_4477
remove FILLER_193_713
remove FILLER_197_1083
remove FILLER_204_1298
remove FILLER_212_2313
remove FILLER_220_1593
remove FILLER_232_1587
remove FILLER_233_897
remove FILLER_239_1546
remove FILLER_243_690
remove FILLER_244_855
remove FILLER_251_691
remove FILLER_25_3365
remove FILLER_27_3046
remove FILLER_27_904
remove FILLER_293_831
remove FILLER_2_1367
remove FILLER_2_1369
remove FILLER_31_2716
remove FILLER_38_3203
remove FILLER_52_2946
remove FILLER_52_2950
remove FILLER_58_2478
remove FILLER_60_1669
remove FILLER_60_2245
remove FILLER_68_1924
remove FILLER_68_2994
remove FILLER_68_2996
remove FILLER_6_925
remove FILLER_70_1649
remove FILLER_72_2741
remove FILLER_72_2750
remove FILLER_75_1608
remove FILLER_77_1665
remove FILLER_78_3240
remove FILLER_79_1584
remove FILLER_79_3281
remove FILLER_82_3294
remove FILLER_83_2794
remove FILLER_83_3036
remove FILLER_84_2891
remove FILLER_84_3020
remove FILLER_84_3258
remove FILLER_85_1561
remove FILLER_85_3326
remove FILLER_85_3555
remove FILLER_86_3357
remove FILLER_88_3467
remove FILLER_89_2961
remove FILLER_89_3434
remove FILLER_93_2883
remove FILLER_93_2888
remove FILLER_93_930
remove FILLER_93_932
route _009236_
route _009238_
route _009379_
route _009384_
route _009388_
route _009391_
route _009393_
route _011593_
route _014840_
route _015156_
route _016113_
route _016276_
route _016285_
route _016333_
route _016336_
route _016338_
route _016559_
route _018092_
route _018094_
route _018549_
route _018979_
route _019030_
route _019060_
route _019322_
route _019327_
route _019363_
route _019365_
route _026206_
route _026219_
route _026221_
route _026223_
route _026225_
route _035951_
route _035956_
route _035958_
route _048661_
route _049536_
route _051029_
route _051335_
route _054651_
route _065910_
route _066096_
route _066225_
route _066438_
route _066794_
route _079391_
route _079420_
route _079437_
route _079550_
route _079618_
route _080589_
route g_egress\[0\].u_rewriter.crc_state\[12\]
route g_egress\[0\].u_rewriter.mid_aligned\[120\]
route g_egress\[0\].u_rewriter.mid_aligned\[94\]
route g_egress\[1\].u_rewriter.crc_state\[12\]
route g_egress\[1\].u_rewriter.crc_state\[17\]
route g_egress\[1\].u_rewriter.crc_state\[21\]
route g_egress\[1\].u_rewriter.crc_state\[3\]
route g_egress\[1\].u_rewriter.crc_state\[5\]
route g_egress\[1\].u_rewriter.crc_state\[9\]
route g_egress\[2\].u_rewriter.crc_state\[16\]
route g_egress\[2\].u_rewriter.crc_state\[5\]
route g_egress\[2\].u_rewriter.crc_state\[7\]
route g_ingress\[0\].u_fifo.u_high.wdata\[37\]
route g_ingress\[1\].u_fifo.u_high.wdata\[18\]
route g_ingress\[1\].u_fifo.u_high.wdata\[32\]
route g_ingress\[1\].u_fifo.u_high.wdata\[56\]
route g_ingress\[1\].u_fifo.u_low.wdata\[25\]
route g_ingress\[1\].u_ingress.crc_state\[15\]
route g_ingress\[1\].u_ingress.in_keep\[15\]
route g_ingress\[2\].u_fifo.u_high.wdata\[13\]
route g_ingress\[2\].u_fifo.u_high.wdata\[45\]
route g_ingress\[2\].u_fifo.u_high.wdata\[52\]
route g_ingress\[2\].u_fifo.u_low.wdata\[10\]
route g_ingress\[2\].u_fifo.u_low.wdata\[11\]
route g_ingress\[2\].u_fifo.u_low.wdata\[21\]
route g_ingress\[2\].u_fifo.u_low.wdata\[4\]
route g_ingress\[2\].u_ingress.in_keep\[1\]
route net20418
route net20779
route net20887
route net21212
route net21380
route net21381
route net21408
route net21530
route net22161
route net22272
route net22970
route net22971
route net22977
route net24242
route net25436
route net25496
route net25497
route net25506
route net25538
route net25576
route net25762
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
route net27109
route net27110
route net27111
route net27194
route net28429
route net29808
route net29809
route net29810
route net29812
route net29813
route net29816
route net29817
route net29827
route net29834
route net29840
route net29842
route net29870
route u_apb.page\[1\]
