VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pamir_chip
  FOREIGN pamir_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2419 BY 2419 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  325 2279 395 2349 ;
    END
  END core_clk
  PIN dclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  1175 70 1245 140 ;
    END
  END dclk
  PIN dec_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  1015 70 1085 140 ;
    END
  END dec_data[0]
  PIN dec_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  935 70 1005 140 ;
    END
  END dec_data[1]
  PIN dec_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  1415 70 1485 140 ;
    END
  END dec_data[2]
  PIN dec_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  1335 70 1405 140 ;
    END
  END dec_data[3]
  PIN dec_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  1255 70 1325 140 ;
    END
  END dec_last
  PIN dec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  1095 70 1165 140 ;
    END
  END dec_valid
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  805 2279 875 2349 ;
    END
  END irq
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  405 2279 475 2349 ;
    END
  END rst_n
  PIN rx_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 2024 140 2094 ;
    END
  END rx_clk
  PIN rx_i_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1464 140 1534 ;
    END
  END rx_i_data[0]
  PIN rx_i_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1544 140 1614 ;
    END
  END rx_i_data[1]
  PIN rx_i_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1624 140 1694 ;
    END
  END rx_i_data[2]
  PIN rx_i_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1704 140 1774 ;
    END
  END rx_i_data[3]
  PIN rx_i_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1784 140 1854 ;
    END
  END rx_i_data[4]
  PIN rx_i_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1864 140 1934 ;
    END
  END rx_i_data[5]
  PIN rx_i_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1944 140 2014 ;
    END
  END rx_i_valid
  PIN rx_q_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 904 140 974 ;
    END
  END rx_q_data[0]
  PIN rx_q_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 984 140 1054 ;
    END
  END rx_q_data[1]
  PIN rx_q_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1064 140 1134 ;
    END
  END rx_q_data[2]
  PIN rx_q_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1144 140 1214 ;
    END
  END rx_q_data[3]
  PIN rx_q_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1224 140 1294 ;
    END
  END rx_q_data[4]
  PIN rx_q_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1304 140 1374 ;
    END
  END rx_q_data[5]
  PIN rx_q_sob
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  70 1384 140 1454 ;
    END
  END rx_q_sob
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  965 2279 1035 2349 ;
    END
  END scan_en
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  565 2279 635 2349 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  725 2279 795 2349 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  645 2279 715 2349 ;
    END
  END spi_mosi
  PIN spi_sck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  485 2279 555 2349 ;
    END
  END spi_sck
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  885 2279 955 2349 ;
    END
  END test_mode
  PIN tx_a_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1255 2349 1325 ;
    END
  END tx_a_data[0]
  PIN tx_a_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1335 2349 1405 ;
    END
  END tx_a_data[1]
  PIN tx_a_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1415 2349 1485 ;
    END
  END tx_a_data[2]
  PIN tx_a_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1495 2349 1565 ;
    END
  END tx_a_data[3]
  PIN tx_a_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1575 2349 1645 ;
    END
  END tx_a_data[4]
  PIN tx_a_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1655 2349 1725 ;
    END
  END tx_a_data[5]
  PIN tx_a_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1735 2349 1805 ;
    END
  END tx_a_valid
  PIN tx_b_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 615 2349 685 ;
    END
  END tx_b_data[0]
  PIN tx_b_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 695 2349 765 ;
    END
  END tx_b_data[1]
  PIN tx_b_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 775 2349 845 ;
    END
  END tx_b_data[2]
  PIN tx_b_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 855 2349 925 ;
    END
  END tx_b_data[3]
  PIN tx_b_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 935 2349 1005 ;
    END
  END tx_b_data[4]
  PIN tx_b_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1015 2349 1085 ;
    END
  END tx_b_data[5]
  PIN tx_b_sob
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1095 2349 1165 ;
    END
  END tx_b_sob
  PIN tx_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  2279 1175 2349 1245 ;
    END
  END tx_clk
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 634 140 704 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  845 70 915 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1055 2279 1125 2349 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2279 1825 2349 1895 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 544 140 614 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1505 70 1575 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1145 2279 1215 2349 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2279 525 2349 595 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  352.2 1992.32 2082 1996.32 ;
        RECT  352.2 933.92 2094 937.92 ;
        RECT  352.2 404.72 2067 408.72 ;
        RECT  337.2 1387.52 2094 1391.52 ;
        RECT  337.2 1311.92 2094 1315.92 ;
        RECT  337.2 1236.32 2094 1240.32 ;
        RECT  337.2 1160.72 2094 1164.72 ;
        RECT  337.2 1085.12 2094 1089.12 ;
        RECT  337.2 1009.52 2094 1013.52 ;
        RECT  337.2 555.92 2067 559.92 ;
        RECT  337.2 480.32 2067 484.32 ;
        RECT  325.2 1916.72 2094 1920.72 ;
        RECT  325.2 1841.12 2082 1845.12 ;
        RECT  325.2 1765.52 2067 1769.52 ;
        RECT  325.2 1689.92 2067 1693.92 ;
        RECT  325.2 1614.32 2067 1618.32 ;
        RECT  325.2 1538.72 2067 1542.72 ;
        RECT  325.2 1463.12 2067 1467.12 ;
        RECT  325.2 858.32 2082 862.32 ;
        RECT  325.2 782.72 2082 786.72 ;
        RECT  325.2 707.12 2082 711.12 ;
        RECT  325.2 631.52 2082 635.52 ;
      LAYER TopMetal1 ;
        RECT  1992.2 325.32 1996.2 2093.88 ;
        RECT  1916.6 325.32 1920.6 2093.88 ;
        RECT  1841 325.32 1845 2093.88 ;
        RECT  1765.4 325.32 1769.4 2093.88 ;
        RECT  1689.8 325.32 1693.8 2093.88 ;
        RECT  1614.2 325.32 1618.2 2093.88 ;
        RECT  1538.6 325.32 1542.6 2093.88 ;
        RECT  1463 325.32 1467 2093.88 ;
        RECT  1387.4 325.32 1391.4 2093.88 ;
        RECT  1311.8 325.32 1315.8 2093.88 ;
        RECT  1236.2 325.32 1240.2 2093.88 ;
        RECT  1160.6 325.32 1164.6 2093.88 ;
        RECT  1085 325.32 1089 2093.88 ;
        RECT  1009.4 325.32 1013.4 2093.88 ;
        RECT  933.8 325.32 937.8 2093.88 ;
        RECT  858.2 325.32 862.2 2093.88 ;
        RECT  782.6 325.32 786.6 2093.88 ;
        RECT  707 325.32 711 2093.88 ;
        RECT  631.4 325.32 635.4 2093.88 ;
        RECT  555.8 325.32 559.8 2093.88 ;
        RECT  480.2 325.32 484.2 2093.88 ;
        RECT  404.6 325.32 408.6 2093.88 ;
      LAYER TopMetal2 ;
        RECT  333.33 2095.88 346.66 2139 ;
        RECT  1183.33 280 1196.66 323.32 ;
        RECT  1023.33 280 1036.66 323.32 ;
        RECT  943.33 280 956.66 323.32 ;
        RECT  1423.33 280 1436.66 323.32 ;
        RECT  1343.33 280 1356.66 323.32 ;
        RECT  1263.33 280 1276.66 323.32 ;
        RECT  1103.33 280 1116.66 323.32 ;
        RECT  2084 1833.33 2139 1846.66 ;
        RECT  1063.33 2095.88 1076.66 2139 ;
        RECT  853.33 280 866.66 323.32 ;
        RECT  280 642.33 335.2 655.66 ;
        RECT  2084 533.33 2139 546.66 ;
        RECT  1153.33 2095.88 1166.66 2139 ;
        RECT  1513.33 280 1526.66 323.32 ;
        RECT  280 552.33 335.2 565.66 ;
        RECT  813.33 2095.88 826.66 2139 ;
        RECT  413.33 2095.88 426.66 2139 ;
        RECT  280 2032.33 335.2 2045.66 ;
        RECT  280 1472.33 335.2 1485.66 ;
        RECT  280 1552.33 335.2 1565.66 ;
        RECT  280 1632.33 335.2 1645.66 ;
        RECT  280 1712.33 335.2 1725.66 ;
        RECT  280 1792.33 335.2 1805.66 ;
        RECT  280 1872.33 335.2 1885.66 ;
        RECT  280 1952.33 335.2 1965.66 ;
        RECT  280 912.33 335.2 925.66 ;
        RECT  280 992.33 335.2 1005.66 ;
        RECT  280 1072.33 335.2 1085.66 ;
        RECT  280 1152.33 335.2 1165.66 ;
        RECT  280 1232.33 335.2 1245.66 ;
        RECT  280 1312.33 335.2 1325.66 ;
        RECT  280 1392.33 335.2 1405.66 ;
        RECT  973.33 2095.88 986.66 2139 ;
        RECT  573.33 2095.88 586.66 2139 ;
        RECT  733.33 2095.88 746.66 2139 ;
        RECT  653.33 2095.88 666.66 2139 ;
        RECT  493.33 2095.88 506.66 2139 ;
        RECT  893.33 2095.88 906.66 2139 ;
        RECT  2084 1263.33 2139 1276.66 ;
        RECT  2084 1343.33 2139 1356.66 ;
        RECT  2084 1423.33 2139 1436.66 ;
        RECT  2084 1503.33 2139 1516.66 ;
        RECT  2084 1583.33 2139 1596.66 ;
        RECT  2084 1663.33 2139 1676.66 ;
        RECT  2084 1743.33 2139 1756.66 ;
        RECT  2084 623.33 2139 636.66 ;
        RECT  2084 703.33 2139 716.66 ;
        RECT  2084 783.33 2139 796.66 ;
        RECT  2084 863.33 2139 876.66 ;
        RECT  2084 943.33 2139 956.66 ;
        RECT  2084 1023.33 2139 1036.66 ;
        RECT  2084 1103.33 2139 1116.66 ;
        RECT  2084 1183.33 2139 1196.66 ;
        RECT  2084 443.33 2139 456.66 ;
        RECT  1333.33 2095.88 1346.66 2139 ;
        RECT  1603.33 280 1616.66 323.32 ;
        RECT  280 732.33 335.2 745.66 ;
        RECT  2096 328.33 2139 336.66 ;
        RECT  328.33 280 336.66 323.32 ;
        RECT  280 328.33 323.2 336.66 ;
        RECT  2008.33 2095.88 2016.66 2139 ;
        RECT  1958.33 2095.88 1966.66 2139 ;
        RECT  1908.33 2095.88 1916.66 2139 ;
        RECT  1858.33 2095.88 1866.66 2139 ;
        RECT  1808.33 2095.88 1816.66 2139 ;
        RECT  1758.33 2095.88 1766.66 2139 ;
        RECT  1708.33 2095.88 1716.66 2139 ;
        RECT  1658.33 2095.88 1666.66 2139 ;
        RECT  1608.33 2095.88 1616.66 2139 ;
        RECT  1558.33 2095.88 1566.66 2139 ;
        RECT  1508.33 2095.88 1516.66 2139 ;
        RECT  1458.33 2095.88 1466.66 2139 ;
        RECT  1408.33 2095.88 1416.66 2139 ;
        RECT  2084 2048.33 2139 2056.66 ;
        RECT  2084 1998.33 2139 2006.66 ;
        RECT  2084 378.33 2139 386.66 ;
        RECT  2028.33 280 2036.66 323.32 ;
        RECT  1978.33 280 1986.66 323.32 ;
        RECT  1928.33 280 1936.66 323.32 ;
        RECT  1878.33 280 1886.66 323.32 ;
        RECT  1828.33 280 1836.66 323.32 ;
        RECT  1778.33 280 1786.66 323.32 ;
        RECT  1728.33 280 1736.66 323.32 ;
        RECT  1678.33 280 1686.66 323.32 ;
        RECT  378.33 280 386.66 323.32 ;
        RECT  280 378.33 335.2 386.66 ;
        RECT  678.33 280 686.66 323.32 ;
        RECT  628.33 280 636.66 323.32 ;
        RECT  578.33 280 586.66 323.32 ;
        RECT  528.33 280 536.66 323.32 ;
        RECT  478.33 280 486.66 323.32 ;
        RECT  428.33 280 436.66 323.32 ;
        RECT  280 478.33 335.2 486.66 ;
        RECT  280 428.33 335.2 436.66 ;
        RECT  325.2 2083.88 2094 2093.88 ;
        RECT  325.2 325.32 2094 335.32 ;
      LAYER TopMetal1 ;
        RECT  2084 325.32 2094 2093.88 ;
        RECT  325.2 325.32 335.2 2093.88 ;
      LAYER TopMetal2 ;
        RECT  70 814 140 884 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  755 70 825 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1235 2279 1305 2349 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2279 1915 2349 1985 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  352.2 1652.12 2094 1656.12 ;
        RECT  352.2 1576.52 2082 1580.52 ;
        RECT  352.2 1500.92 2082 1504.92 ;
        RECT  352.2 1425.32 2082 1429.32 ;
        RECT  352.2 1349.72 2082 1353.72 ;
        RECT  352.2 1274.12 2082 1278.12 ;
        RECT  352.2 669.32 2094 673.32 ;
        RECT  352.2 593.72 2094 597.72 ;
        RECT  352.2 442.52 2082 446.52 ;
        RECT  337.2 2030.12 2094 2034.12 ;
        RECT  337.2 1954.52 2094 1958.52 ;
        RECT  337.2 1878.92 2094 1882.92 ;
        RECT  337.2 1803.32 2094 1807.32 ;
        RECT  337.2 1727.72 2094 1731.72 ;
        RECT  337.2 744.92 2067 748.92 ;
        RECT  325.2 1198.52 2082 1202.52 ;
        RECT  325.2 1122.92 2067 1126.92 ;
        RECT  325.2 1047.32 2067 1051.32 ;
        RECT  325.2 971.72 2067 975.72 ;
        RECT  325.2 896.12 2067 900.12 ;
        RECT  325.2 820.52 2067 824.52 ;
        RECT  325.2 518.12 2094 522.12 ;
        RECT  325.2 366.92 2094 370.92 ;
      LAYER TopMetal1 ;
        RECT  2030 325.32 2034 2093.88 ;
        RECT  1954.4 325.32 1958.4 2093.88 ;
        RECT  1878.8 325.32 1882.8 2093.88 ;
        RECT  1803.2 325.32 1807.2 2093.88 ;
        RECT  1727.6 325.32 1731.6 2093.88 ;
        RECT  1652 325.32 1656 2093.88 ;
        RECT  1576.4 325.32 1580.4 2093.88 ;
        RECT  1500.8 325.32 1504.8 2093.88 ;
        RECT  1425.2 325.32 1429.2 2093.88 ;
        RECT  1349.6 325.32 1353.6 2093.88 ;
        RECT  1274 325.32 1278 2093.88 ;
        RECT  1198.4 325.32 1202.4 2093.88 ;
        RECT  1122.8 325.32 1126.8 2093.88 ;
        RECT  1047.2 325.32 1051.2 2093.88 ;
        RECT  971.6 325.32 975.6 2093.88 ;
        RECT  896 325.32 900 2093.88 ;
        RECT  820.4 325.32 824.4 2093.88 ;
        RECT  744.8 325.32 748.8 2093.88 ;
        RECT  669.2 325.32 673.2 2093.88 ;
        RECT  593.6 325.32 597.6 2093.88 ;
        RECT  518 325.32 522 2093.88 ;
        RECT  442.4 325.32 446.4 2093.88 ;
        RECT  366.8 325.32 370.8 2093.88 ;
      LAYER TopMetal2 ;
        RECT  359.99 2095.88 373.32 2119 ;
        RECT  1209.99 300 1223.32 323.32 ;
        RECT  1049.99 300 1063.32 323.32 ;
        RECT  969.99 300 983.32 323.32 ;
        RECT  1449.99 300 1463.32 323.32 ;
        RECT  1369.99 300 1383.32 323.32 ;
        RECT  1289.99 300 1303.32 323.32 ;
        RECT  1129.99 300 1143.32 323.32 ;
        RECT  2069 1859.99 2119 1873.32 ;
        RECT  1089.99 2095.88 1103.32 2119 ;
        RECT  879.99 300 893.32 323.32 ;
        RECT  300 668.99 350.2 682.32 ;
        RECT  2069 559.99 2119 573.32 ;
        RECT  1179.99 2095.88 1193.32 2119 ;
        RECT  1539.99 300 1553.32 323.32 ;
        RECT  300 578.99 350.2 592.32 ;
        RECT  839.99 2095.88 853.32 2119 ;
        RECT  439.99 2095.88 453.32 2119 ;
        RECT  300 2058.99 338.2 2072.32 ;
        RECT  300 1498.99 350.2 1512.32 ;
        RECT  300 1578.99 350.2 1592.32 ;
        RECT  300 1658.99 350.2 1672.32 ;
        RECT  300 1738.99 350.2 1752.32 ;
        RECT  300 1818.99 350.2 1832.32 ;
        RECT  300 1898.99 350.2 1912.32 ;
        RECT  300 1978.99 350.2 1992.32 ;
        RECT  300 938.99 350.2 952.32 ;
        RECT  300 1018.99 350.2 1032.32 ;
        RECT  300 1098.99 350.2 1112.32 ;
        RECT  300 1178.99 350.2 1192.32 ;
        RECT  300 1258.99 350.2 1272.32 ;
        RECT  300 1338.99 350.2 1352.32 ;
        RECT  300 1418.99 350.2 1432.32 ;
        RECT  999.99 2095.88 1013.32 2119 ;
        RECT  599.99 2095.88 613.32 2119 ;
        RECT  759.99 2095.88 773.32 2119 ;
        RECT  679.99 2095.88 693.32 2119 ;
        RECT  519.99 2095.88 533.32 2119 ;
        RECT  919.99 2095.88 933.32 2119 ;
        RECT  2069 1289.99 2119 1303.32 ;
        RECT  2069 1369.99 2119 1383.32 ;
        RECT  2069 1449.99 2119 1463.32 ;
        RECT  2069 1529.99 2119 1543.32 ;
        RECT  2069 1609.99 2119 1623.32 ;
        RECT  2069 1689.99 2119 1703.32 ;
        RECT  2069 1769.99 2119 1783.32 ;
        RECT  2069 649.99 2119 663.32 ;
        RECT  2069 729.99 2119 743.32 ;
        RECT  2069 809.99 2119 823.32 ;
        RECT  2069 889.99 2119 903.32 ;
        RECT  2069 969.99 2119 983.32 ;
        RECT  2069 1049.99 2119 1063.32 ;
        RECT  2069 1129.99 2119 1143.32 ;
        RECT  2069 1209.99 2119 1223.32 ;
        RECT  2069 1930 2119 1950 ;
        RECT  1250 2095.88 1270 2119 ;
        RECT  770 300 790 323.32 ;
        RECT  300 829 350.2 849 ;
        RECT  2069 469.99 2119 483.32 ;
        RECT  1359.99 2095.88 1373.32 2119 ;
        RECT  1629.99 300 1643.32 323.32 ;
        RECT  300 758.99 350.2 772.32 ;
        RECT  2081 344.99 2119 353.32 ;
        RECT  344.99 300 353.32 323.32 ;
        RECT  300 344.99 338.2 353.32 ;
        RECT  2059.99 2095.88 2063.32 2119 ;
        RECT  2024.99 2095.88 2033.32 2119 ;
        RECT  1974.99 2095.88 1983.32 2119 ;
        RECT  1924.99 2095.88 1933.32 2119 ;
        RECT  1874.99 2095.88 1883.32 2119 ;
        RECT  1824.99 2095.88 1833.32 2119 ;
        RECT  1774.99 2095.88 1783.32 2119 ;
        RECT  1724.99 2095.88 1733.32 2119 ;
        RECT  1674.99 2095.88 1683.32 2119 ;
        RECT  1624.99 2095.88 1633.32 2119 ;
        RECT  1574.99 2095.88 1583.32 2119 ;
        RECT  1524.99 2095.88 1533.32 2119 ;
        RECT  1474.99 2095.88 1483.32 2119 ;
        RECT  1424.99 2095.88 1433.32 2119 ;
        RECT  2081 2064.99 2119 2073.32 ;
        RECT  2069 2014.99 2119 2023.32 ;
        RECT  2069 394.99 2119 403.32 ;
        RECT  2044.99 300 2053.32 323.32 ;
        RECT  1994.99 300 2003.32 323.32 ;
        RECT  1944.99 300 1953.32 323.32 ;
        RECT  1894.99 300 1903.32 323.32 ;
        RECT  1844.99 300 1853.32 323.32 ;
        RECT  1794.99 300 1803.32 323.32 ;
        RECT  1744.99 300 1753.32 323.32 ;
        RECT  1694.99 300 1703.32 323.32 ;
        RECT  394.99 300 403.32 323.32 ;
        RECT  300 394.99 350.2 403.32 ;
        RECT  729.99 300 733.32 323.32 ;
        RECT  694.99 300 703.32 323.32 ;
        RECT  644.99 300 653.32 323.32 ;
        RECT  594.99 300 603.32 323.32 ;
        RECT  544.99 300 553.32 323.32 ;
        RECT  494.99 300 503.32 323.32 ;
        RECT  444.99 300 453.32 323.32 ;
        RECT  300 494.99 350.2 503.32 ;
        RECT  300 444.99 350.2 453.32 ;
        RECT  340.2 2068.88 2079 2078.88 ;
        RECT  340.2 340.32 2079 350.32 ;
      LAYER TopMetal1 ;
        RECT  2069 340.32 2079 2078.88 ;
        RECT  340.2 340.32 350.2 2078.88 ;
      LAYER TopMetal2 ;
        RECT  70 724 140 794 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1595 70 1665 140 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1325 2279 1395 2349 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2279 435 2349 505 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  70 70 2349 2349 ;
    LAYER Metal2 ;
     RECT  70 70 2349 2349 ;
    LAYER Metal3 ;
     RECT  70 70 2349 2349 ;
    LAYER Metal4 ;
     RECT  70 70 2349 2349 ;
    LAYER Metal5 ;
     RECT  70 70 2349 2349 ;
    LAYER TopMetal1 ;
     RECT  70 70 2349 2349 ;
    LAYER TopMetal2 ;
     RECT  70 70 2349 2349 ;
  END
END pamir_chip
END LIBRARY
