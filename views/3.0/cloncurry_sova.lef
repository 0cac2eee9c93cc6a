# cloncurry_sova abstract, written by flow/views.tcl from the routed database
# (write_abstract_lef, TopMetal1 obstruction cut back to the supply straps)
# (pin antenna areas from flow/abstract_antenna.py)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO cloncurry_sova
  FOREIGN cloncurry_sova 0 0 ;
  CLASS BLOCK ;
  SIZE 1560.96 BY 1115.1 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.4508 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 49.88 0.72 50.08 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 51.98 0.72 52.18 ;
    END
  END core_rst_n
  PIN decoded_bits[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 564.38 1560.96 564.58 ;
    END
  END decoded_bits[0]
  PIN decoded_bits[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 562.28 1560.96 562.48 ;
    END
  END decoded_bits[1]
  PIN decoded_block_corrected
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 589.58 1560.96 589.78 ;
    END
  END decoded_block_corrected
  PIN decoded_block_failed
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 591.68 1560.96 591.88 ;
    END
  END decoded_block_failed
  PIN decoded_block_start
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 587.48 1560.96 587.68 ;
    END
  END decoded_block_start
  PIN decoded_reliability_0[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 574.88 1560.96 575.08 ;
    END
  END decoded_reliability_0[0]
  PIN decoded_reliability_0[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 572.78 1560.96 572.98 ;
    END
  END decoded_reliability_0[1]
  PIN decoded_reliability_0[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 570.68 1560.96 570.88 ;
    END
  END decoded_reliability_0[2]
  PIN decoded_reliability_0[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 568.58 1560.96 568.78 ;
    END
  END decoded_reliability_0[3]
  PIN decoded_reliability_0[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 566.48 1560.96 566.68 ;
    END
  END decoded_reliability_0[4]
  PIN decoded_reliability_1[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 585.38 1560.96 585.58 ;
    END
  END decoded_reliability_1[0]
  PIN decoded_reliability_1[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 583.28 1560.96 583.48 ;
    END
  END decoded_reliability_1[1]
  PIN decoded_reliability_1[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 581.18 1560.96 581.38 ;
    END
  END decoded_reliability_1[2]
  PIN decoded_reliability_1[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 579.08 1560.96 579.28 ;
    END
  END decoded_reliability_1[3]
  PIN decoded_reliability_1[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 576.98 1560.96 577.18 ;
    END
  END decoded_reliability_1[4]
  PIN decoded_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  1560.24 560.18 1560.96 560.38 ;
    END
  END decoded_valid
  PIN early_bits[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 91.88 0.72 92.08 ;
    END
  END early_bits[0]
  PIN early_bits[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 89.78 0.72 89.98 ;
    END
  END early_bits[1]
  PIN early_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 93.98 0.72 94.18 ;
    END
  END early_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.4508 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  798.62 1114.38 798.82 1115.1 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  822.62 1114.38 822.82 1115.1 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  820.22 1114.38 820.42 1115.1 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  817.82 1114.38 818.02 1115.1 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  815.42 1114.38 815.62 1115.1 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  813.02 1114.38 813.22 1115.1 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  810.62 1114.38 810.82 1115.1 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  808.22 1114.38 808.42 1115.1 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  805.82 1114.38 806.02 1115.1 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  803.42 1114.38 803.62 1115.1 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  844.22 1114.38 844.42 1115.1 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  841.82 1114.38 842.02 1115.1 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  839.42 1114.38 839.62 1115.1 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  837.02 1114.38 837.22 1115.1 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  834.62 1114.38 834.82 1115.1 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  832.22 1114.38 832.42 1115.1 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  829.82 1114.38 830.02 1115.1 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  827.42 1114.38 827.62 1115.1 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  825.02 1114.38 825.22 1115.1 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  801.02 1114.38 801.22 1115.1 ;
    END
  END ring_rst_n
  PIN sample_0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 68.78 0.72 68.98 ;
    END
  END sample_0[0]
  PIN sample_0[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 66.68 0.72 66.88 ;
    END
  END sample_0[1]
  PIN sample_0[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 64.58 0.72 64.78 ;
    END
  END sample_0[2]
  PIN sample_0[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 62.48 0.72 62.68 ;
    END
  END sample_0[3]
  PIN sample_0[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 60.38 0.72 60.58 ;
    END
  END sample_0[4]
  PIN sample_0[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 58.28 0.72 58.48 ;
    END
  END sample_0[5]
  PIN sample_0[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 56.18 0.72 56.38 ;
    END
  END sample_0[6]
  PIN sample_0[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 54.08 0.72 54.28 ;
    END
  END sample_0[7]
  PIN sample_1[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 85.58 0.72 85.78 ;
    END
  END sample_1[0]
  PIN sample_1[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 83.48 0.72 83.68 ;
    END
  END sample_1[1]
  PIN sample_1[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 81.38 0.72 81.58 ;
    END
  END sample_1[2]
  PIN sample_1[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 79.28 0.72 79.48 ;
    END
  END sample_1[3]
  PIN sample_1[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 77.18 0.72 77.38 ;
    END
  END sample_1[4]
  PIN sample_1[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 75.08 0.72 75.28 ;
    END
  END sample_1[5]
  PIN sample_1[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 72.98 0.72 73.18 ;
    END
  END sample_1[6]
  PIN sample_1[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 70.88 0.72 71.08 ;
    END
  END sample_1[7]
  PIN sample_sync
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 87.68 0.72 87.88 ;
    END
  END sample_sync
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.3614 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  801.02 0 801.22 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  805.82 0 806.02 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  808.22 0 808.42 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  810.62 0 810.82 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  813.02 0 813.22 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  815.42 0 815.62 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  817.82 0 818.02 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  820.22 0 820.42 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1807 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  822.62 0 822.82 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  825.02 0 825.22 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  827.42 0 827.62 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  829.82 0 830.02 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  832.22 0 832.42 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  834.62 0 834.82 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  837.02 0 837.22 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  839.42 0 839.62 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal2 ;
        RECT  841.82 0 842.02 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.7254 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  803.42 0 803.62 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1480.6 11.12 1484.2 1103.98 ;
        RECT  1405 11.12 1408.6 1103.98 ;
        RECT  1329.4 11.12 1333 1103.98 ;
        RECT  1253.8 11.12 1257.4 1103.98 ;
        RECT  1178.2 11.12 1181.8 1103.98 ;
        RECT  1102.6 11.12 1106.2 1103.98 ;
        RECT  1027 11.12 1030.6 1103.98 ;
        RECT  951.4 11.12 955 1103.98 ;
        RECT  875.8 11.12 879.4 1103.98 ;
        RECT  800.2 10.71 803.8 1103.98 ;
        RECT  724.6 11.12 728.2 1103.98 ;
        RECT  649 11.12 652.6 1103.98 ;
        RECT  573.4 11.12 577 1103.98 ;
        RECT  497.8 11.12 501.4 1103.98 ;
        RECT  422.2 11.12 425.8 1103.98 ;
        RECT  346.6 11.12 350.2 1103.98 ;
        RECT  271 11.12 274.6 1103.98 ;
        RECT  195.4 11.12 199 1103.98 ;
        RECT  119.8 11.12 123.4 1103.98 ;
        RECT  44.2 10.71 47.8 1103.98 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1518.4 11.12 1522 1103.98 ;
        RECT  1442.8 11.12 1446.4 1103.98 ;
        RECT  1367.2 11.12 1370.8 1103.98 ;
        RECT  1291.6 11.12 1295.2 1103.98 ;
        RECT  1216 11.12 1219.6 1103.98 ;
        RECT  1140.4 11.12 1144 1103.98 ;
        RECT  1064.8 11.12 1068.4 1103.98 ;
        RECT  989.2 11.12 992.8 1103.98 ;
        RECT  913.6 11.12 917.2 1103.98 ;
        RECT  838 11.12 841.6 1104.39 ;
        RECT  762.4 11.12 766 1103.98 ;
        RECT  686.8 11.12 690.4 1103.98 ;
        RECT  611.2 11.12 614.8 1103.98 ;
        RECT  535.6 11.12 539.2 1103.98 ;
        RECT  460 11.12 463.6 1103.98 ;
        RECT  384.4 11.12 388 1103.98 ;
        RECT  308.8 11.12 312.4 1103.98 ;
        RECT  233.2 11.12 236.8 1103.98 ;
        RECT  157.6 11.12 161.2 1103.98 ;
        RECT  82 11.12 85.6 1103.98 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1560.96 1115.1 ;
    LAYER Metal2 ;
     RECT  0 0 1560.96 1115.1 ;
    LAYER Metal3 ;
     RECT  0 0 1560.96 1115.1 ;
    LAYER Metal4 ;
     RECT  0 0 1560.96 1115.1 ;
    LAYER Metal5 ;
     RECT  0 0 1560.96 1115.1 ;
    LAYER TopMetal1 ;
     RECT  0.0 0.0 44.2 1115.1 ;
     RECT  44.2 0.0 47.8 10.71 ;
     RECT  44.2 1103.98 47.8 1115.1 ;
     RECT  47.8 0.0 82.0 1115.1 ;
     RECT  82.0 0.0 85.6 11.12 ;
     RECT  82.0 1103.98 85.6 1115.1 ;
     RECT  85.6 0.0 119.8 1115.1 ;
     RECT  119.8 0.0 123.4 11.12 ;
     RECT  119.8 1103.98 123.4 1115.1 ;
     RECT  123.4 0.0 157.6 1115.1 ;
     RECT  157.6 0.0 161.2 11.12 ;
     RECT  157.6 1103.98 161.2 1115.1 ;
     RECT  161.2 0.0 195.4 1115.1 ;
     RECT  195.4 0.0 199.0 11.12 ;
     RECT  195.4 1103.98 199.0 1115.1 ;
     RECT  199.0 0.0 233.2 1115.1 ;
     RECT  233.2 0.0 236.8 11.12 ;
     RECT  233.2 1103.98 236.8 1115.1 ;
     RECT  236.8 0.0 271.0 1115.1 ;
     RECT  271.0 0.0 274.6 11.12 ;
     RECT  271.0 1103.98 274.6 1115.1 ;
     RECT  274.6 0.0 308.8 1115.1 ;
     RECT  308.8 0.0 312.4 11.12 ;
     RECT  308.8 1103.98 312.4 1115.1 ;
     RECT  312.4 0.0 346.6 1115.1 ;
     RECT  346.6 0.0 350.2 11.12 ;
     RECT  346.6 1103.98 350.2 1115.1 ;
     RECT  350.2 0.0 384.4 1115.1 ;
     RECT  384.4 0.0 388.0 11.12 ;
     RECT  384.4 1103.98 388.0 1115.1 ;
     RECT  388.0 0.0 422.2 1115.1 ;
     RECT  422.2 0.0 425.8 11.12 ;
     RECT  422.2 1103.98 425.8 1115.1 ;
     RECT  425.8 0.0 460.0 1115.1 ;
     RECT  460.0 0.0 463.6 11.12 ;
     RECT  460.0 1103.98 463.6 1115.1 ;
     RECT  463.6 0.0 497.8 1115.1 ;
     RECT  497.8 0.0 501.4 11.12 ;
     RECT  497.8 1103.98 501.4 1115.1 ;
     RECT  501.4 0.0 535.6 1115.1 ;
     RECT  535.6 0.0 539.2 11.12 ;
     RECT  535.6 1103.98 539.2 1115.1 ;
     RECT  539.2 0.0 573.4 1115.1 ;
     RECT  573.4 0.0 577.0 11.12 ;
     RECT  573.4 1103.98 577.0 1115.1 ;
     RECT  577.0 0.0 611.2 1115.1 ;
     RECT  611.2 0.0 614.8 11.12 ;
     RECT  611.2 1103.98 614.8 1115.1 ;
     RECT  614.8 0.0 649.0 1115.1 ;
     RECT  649.0 0.0 652.6 11.12 ;
     RECT  649.0 1103.98 652.6 1115.1 ;
     RECT  652.6 0.0 686.8 1115.1 ;
     RECT  686.8 0.0 690.4 11.12 ;
     RECT  686.8 1103.98 690.4 1115.1 ;
     RECT  690.4 0.0 724.6 1115.1 ;
     RECT  724.6 0.0 728.2 11.12 ;
     RECT  724.6 1103.98 728.2 1115.1 ;
     RECT  728.2 0.0 762.4 1115.1 ;
     RECT  762.4 0.0 766.0 11.12 ;
     RECT  762.4 1103.98 766.0 1115.1 ;
     RECT  766.0 0.0 800.2 1115.1 ;
     RECT  800.2 0.0 803.8 10.71 ;
     RECT  800.2 1103.98 803.8 1115.1 ;
     RECT  803.8 0.0 838.0 1115.1 ;
     RECT  838.0 0.0 841.6 11.12 ;
     RECT  838.0 1104.39 841.6 1115.1 ;
     RECT  841.6 0.0 875.8 1115.1 ;
     RECT  875.8 0.0 879.4 11.12 ;
     RECT  875.8 1103.98 879.4 1115.1 ;
     RECT  879.4 0.0 913.6 1115.1 ;
     RECT  913.6 0.0 917.2 11.12 ;
     RECT  913.6 1103.98 917.2 1115.1 ;
     RECT  917.2 0.0 951.4 1115.1 ;
     RECT  951.4 0.0 955.0 11.12 ;
     RECT  951.4 1103.98 955.0 1115.1 ;
     RECT  955.0 0.0 989.2 1115.1 ;
     RECT  989.2 0.0 992.8 11.12 ;
     RECT  989.2 1103.98 992.8 1115.1 ;
     RECT  992.8 0.0 1027.0 1115.1 ;
     RECT  1027.0 0.0 1030.6 11.12 ;
     RECT  1027.0 1103.98 1030.6 1115.1 ;
     RECT  1030.6 0.0 1064.8 1115.1 ;
     RECT  1064.8 0.0 1068.4 11.12 ;
     RECT  1064.8 1103.98 1068.4 1115.1 ;
     RECT  1068.4 0.0 1102.6 1115.1 ;
     RECT  1102.6 0.0 1106.2 11.12 ;
     RECT  1102.6 1103.98 1106.2 1115.1 ;
     RECT  1106.2 0.0 1140.4 1115.1 ;
     RECT  1140.4 0.0 1144.0 11.12 ;
     RECT  1140.4 1103.98 1144.0 1115.1 ;
     RECT  1144.0 0.0 1178.2 1115.1 ;
     RECT  1178.2 0.0 1181.8 11.12 ;
     RECT  1178.2 1103.98 1181.8 1115.1 ;
     RECT  1181.8 0.0 1216.0 1115.1 ;
     RECT  1216.0 0.0 1219.6 11.12 ;
     RECT  1216.0 1103.98 1219.6 1115.1 ;
     RECT  1219.6 0.0 1253.8 1115.1 ;
     RECT  1253.8 0.0 1257.4 11.12 ;
     RECT  1253.8 1103.98 1257.4 1115.1 ;
     RECT  1257.4 0.0 1291.6 1115.1 ;
     RECT  1291.6 0.0 1295.2 11.12 ;
     RECT  1291.6 1103.98 1295.2 1115.1 ;
     RECT  1295.2 0.0 1329.4 1115.1 ;
     RECT  1329.4 0.0 1333.0 11.12 ;
     RECT  1329.4 1103.98 1333.0 1115.1 ;
     RECT  1333.0 0.0 1367.2 1115.1 ;
     RECT  1367.2 0.0 1370.8 11.12 ;
     RECT  1367.2 1103.98 1370.8 1115.1 ;
     RECT  1370.8 0.0 1405.0 1115.1 ;
     RECT  1405.0 0.0 1408.6 11.12 ;
     RECT  1405.0 1103.98 1408.6 1115.1 ;
     RECT  1408.6 0.0 1442.8 1115.1 ;
     RECT  1442.8 0.0 1446.4 11.12 ;
     RECT  1442.8 1103.98 1446.4 1115.1 ;
     RECT  1446.4 0.0 1480.6 1115.1 ;
     RECT  1480.6 0.0 1484.2 11.12 ;
     RECT  1480.6 1103.98 1484.2 1115.1 ;
     RECT  1484.2 0.0 1518.4 1115.1 ;
     RECT  1518.4 0.0 1522.0 11.12 ;
     RECT  1518.4 1103.98 1522.0 1115.1 ;
     RECT  1522.0 0.0 1560.96 1115.1 ;
  END
END cloncurry_sova
END LIBRARY
