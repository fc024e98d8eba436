# Written by flow/scripts/views.tcl from the flow stage 7_recovered
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO taupo_dtm
  FOREIGN taupo_dtm 0 0 ;
  CLASS BLOCK ;
  SIZE 198.936 BY 125.28 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.456 0 99.48 0.24 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 0 50.808 0.24 ;
    END
  END core_rst_n
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 122.496 198.936 122.52 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 110.4 198.936 110.424 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 109.2 198.936 109.224 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 108 198.936 108.024 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 106.8 198.936 106.824 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 105.552 198.936 105.576 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 104.352 198.936 104.376 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 103.152 198.936 103.176 ;
    END
  END m_axis_tdata[16]
  PIN m_axis_tdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 101.952 198.936 101.976 ;
    END
  END m_axis_tdata[17]
  PIN m_axis_tdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 100.752 198.936 100.776 ;
    END
  END m_axis_tdata[18]
  PIN m_axis_tdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 99.504 198.936 99.528 ;
    END
  END m_axis_tdata[19]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 121.296 198.936 121.32 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 98.304 198.936 98.328 ;
    END
  END m_axis_tdata[20]
  PIN m_axis_tdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 97.104 198.936 97.128 ;
    END
  END m_axis_tdata[21]
  PIN m_axis_tdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 95.904 198.936 95.928 ;
    END
  END m_axis_tdata[22]
  PIN m_axis_tdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 94.704 198.936 94.728 ;
    END
  END m_axis_tdata[23]
  PIN m_axis_tdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 93.456 198.936 93.48 ;
    END
  END m_axis_tdata[24]
  PIN m_axis_tdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 92.256 198.936 92.28 ;
    END
  END m_axis_tdata[25]
  PIN m_axis_tdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 91.056 198.936 91.08 ;
    END
  END m_axis_tdata[26]
  PIN m_axis_tdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 89.856 198.936 89.88 ;
    END
  END m_axis_tdata[27]
  PIN m_axis_tdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 88.656 198.936 88.68 ;
    END
  END m_axis_tdata[28]
  PIN m_axis_tdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 87.408 198.936 87.432 ;
    END
  END m_axis_tdata[29]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 120.096 198.936 120.12 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 86.208 198.936 86.232 ;
    END
  END m_axis_tdata[30]
  PIN m_axis_tdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 85.008 198.936 85.032 ;
    END
  END m_axis_tdata[31]
  PIN m_axis_tdata[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 83.808 198.936 83.832 ;
    END
  END m_axis_tdata[32]
  PIN m_axis_tdata[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 82.608 198.936 82.632 ;
    END
  END m_axis_tdata[33]
  PIN m_axis_tdata[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 81.36 198.936 81.384 ;
    END
  END m_axis_tdata[34]
  PIN m_axis_tdata[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 80.16 198.936 80.184 ;
    END
  END m_axis_tdata[35]
  PIN m_axis_tdata[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 78.96 198.936 78.984 ;
    END
  END m_axis_tdata[36]
  PIN m_axis_tdata[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 77.76 198.936 77.784 ;
    END
  END m_axis_tdata[37]
  PIN m_axis_tdata[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 76.56 198.936 76.584 ;
    END
  END m_axis_tdata[38]
  PIN m_axis_tdata[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 75.312 198.936 75.336 ;
    END
  END m_axis_tdata[39]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 118.896 198.936 118.92 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 74.112 198.936 74.136 ;
    END
  END m_axis_tdata[40]
  PIN m_axis_tdata[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 72.912 198.936 72.936 ;
    END
  END m_axis_tdata[41]
  PIN m_axis_tdata[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 71.712 198.936 71.736 ;
    END
  END m_axis_tdata[42]
  PIN m_axis_tdata[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 70.512 198.936 70.536 ;
    END
  END m_axis_tdata[43]
  PIN m_axis_tdata[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 69.264 198.936 69.288 ;
    END
  END m_axis_tdata[44]
  PIN m_axis_tdata[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 68.064 198.936 68.088 ;
    END
  END m_axis_tdata[45]
  PIN m_axis_tdata[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 66.864 198.936 66.888 ;
    END
  END m_axis_tdata[46]
  PIN m_axis_tdata[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 65.664 198.936 65.688 ;
    END
  END m_axis_tdata[47]
  PIN m_axis_tdata[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 59.616 198.936 59.64 ;
    END
  END m_axis_tdata[48]
  PIN m_axis_tdata[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 58.416 198.936 58.44 ;
    END
  END m_axis_tdata[49]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 117.648 198.936 117.672 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 57.168 198.936 57.192 ;
    END
  END m_axis_tdata[50]
  PIN m_axis_tdata[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 55.968 198.936 55.992 ;
    END
  END m_axis_tdata[51]
  PIN m_axis_tdata[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 54.768 198.936 54.792 ;
    END
  END m_axis_tdata[52]
  PIN m_axis_tdata[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 53.568 198.936 53.592 ;
    END
  END m_axis_tdata[53]
  PIN m_axis_tdata[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 52.368 198.936 52.392 ;
    END
  END m_axis_tdata[54]
  PIN m_axis_tdata[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 51.12 198.936 51.144 ;
    END
  END m_axis_tdata[55]
  PIN m_axis_tdata[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 49.92 198.936 49.944 ;
    END
  END m_axis_tdata[56]
  PIN m_axis_tdata[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 48.72 198.936 48.744 ;
    END
  END m_axis_tdata[57]
  PIN m_axis_tdata[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 47.52 198.936 47.544 ;
    END
  END m_axis_tdata[58]
  PIN m_axis_tdata[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 46.32 198.936 46.344 ;
    END
  END m_axis_tdata[59]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 116.448 198.936 116.472 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 45.072 198.936 45.096 ;
    END
  END m_axis_tdata[60]
  PIN m_axis_tdata[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 43.872 198.936 43.896 ;
    END
  END m_axis_tdata[61]
  PIN m_axis_tdata[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 42.672 198.936 42.696 ;
    END
  END m_axis_tdata[62]
  PIN m_axis_tdata[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 41.472 198.936 41.496 ;
    END
  END m_axis_tdata[63]
  PIN m_axis_tdata[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 40.272 198.936 40.296 ;
    END
  END m_axis_tdata[64]
  PIN m_axis_tdata[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 39.024 198.936 39.048 ;
    END
  END m_axis_tdata[65]
  PIN m_axis_tdata[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 37.824 198.936 37.848 ;
    END
  END m_axis_tdata[66]
  PIN m_axis_tdata[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 36.624 198.936 36.648 ;
    END
  END m_axis_tdata[67]
  PIN m_axis_tdata[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 35.424 198.936 35.448 ;
    END
  END m_axis_tdata[68]
  PIN m_axis_tdata[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 34.224 198.936 34.248 ;
    END
  END m_axis_tdata[69]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 115.248 198.936 115.272 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 32.976 198.936 33 ;
    END
  END m_axis_tdata[70]
  PIN m_axis_tdata[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 31.776 198.936 31.8 ;
    END
  END m_axis_tdata[71]
  PIN m_axis_tdata[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 30.576 198.936 30.6 ;
    END
  END m_axis_tdata[72]
  PIN m_axis_tdata[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 29.376 198.936 29.4 ;
    END
  END m_axis_tdata[73]
  PIN m_axis_tdata[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 28.176 198.936 28.2 ;
    END
  END m_axis_tdata[74]
  PIN m_axis_tdata[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 26.928 198.936 26.952 ;
    END
  END m_axis_tdata[75]
  PIN m_axis_tdata[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 25.728 198.936 25.752 ;
    END
  END m_axis_tdata[76]
  PIN m_axis_tdata[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 24.528 198.936 24.552 ;
    END
  END m_axis_tdata[77]
  PIN m_axis_tdata[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 23.328 198.936 23.352 ;
    END
  END m_axis_tdata[78]
  PIN m_axis_tdata[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 22.128 198.936 22.152 ;
    END
  END m_axis_tdata[79]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 114.048 198.936 114.072 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 20.88 198.936 20.904 ;
    END
  END m_axis_tdata[80]
  PIN m_axis_tdata[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 19.68 198.936 19.704 ;
    END
  END m_axis_tdata[81]
  PIN m_axis_tdata[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 18.48 198.936 18.504 ;
    END
  END m_axis_tdata[82]
  PIN m_axis_tdata[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 17.28 198.936 17.304 ;
    END
  END m_axis_tdata[83]
  PIN m_axis_tdata[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 16.08 198.936 16.104 ;
    END
  END m_axis_tdata[84]
  PIN m_axis_tdata[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 14.832 198.936 14.856 ;
    END
  END m_axis_tdata[85]
  PIN m_axis_tdata[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 13.632 198.936 13.656 ;
    END
  END m_axis_tdata[86]
  PIN m_axis_tdata[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 12.432 198.936 12.456 ;
    END
  END m_axis_tdata[87]
  PIN m_axis_tdata[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 11.232 198.936 11.256 ;
    END
  END m_axis_tdata[88]
  PIN m_axis_tdata[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 10.032 198.936 10.056 ;
    END
  END m_axis_tdata[89]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 112.848 198.936 112.872 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 8.784 198.936 8.808 ;
    END
  END m_axis_tdata[90]
  PIN m_axis_tdata[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 7.584 198.936 7.608 ;
    END
  END m_axis_tdata[91]
  PIN m_axis_tdata[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 6.384 198.936 6.408 ;
    END
  END m_axis_tdata[92]
  PIN m_axis_tdata[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 5.184 198.936 5.208 ;
    END
  END m_axis_tdata[93]
  PIN m_axis_tdata[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 3.984 198.936 4.008 ;
    END
  END m_axis_tdata[94]
  PIN m_axis_tdata[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 2.736 198.936 2.76 ;
    END
  END m_axis_tdata[95]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 111.6 198.936 111.624 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tlast
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 60.816 198.936 60.84 ;
    END
  END m_axis_tlast
  PIN m_axis_tready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 63.216 198.936 63.24 ;
    END
  END m_axis_tready
  PIN m_axis_tuser
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 62.016 198.936 62.04 ;
    END
  END m_axis_tuser
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  198.696 64.464 198.936 64.488 ;
    END
  END m_axis_tvalid
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 122.496 0.24 122.52 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 110.544 0.24 110.568 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 109.344 0.24 109.368 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 108.144 0.24 108.168 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 106.944 0.24 106.968 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 105.744 0.24 105.768 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 104.544 0.24 104.568 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 103.344 0.24 103.368 ;
    END
  END s_axis_tdata[16]
  PIN s_axis_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 102.144 0.24 102.168 ;
    END
  END s_axis_tdata[17]
  PIN s_axis_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.944 0.24 100.968 ;
    END
  END s_axis_tdata[18]
  PIN s_axis_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 99.744 0.24 99.768 ;
    END
  END s_axis_tdata[19]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 121.296 0.24 121.32 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.544 0.24 98.568 ;
    END
  END s_axis_tdata[20]
  PIN s_axis_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 97.344 0.24 97.368 ;
    END
  END s_axis_tdata[21]
  PIN s_axis_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.144 0.24 96.168 ;
    END
  END s_axis_tdata[22]
  PIN s_axis_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.944 0.24 94.968 ;
    END
  END s_axis_tdata[23]
  PIN s_axis_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.744 0.24 93.768 ;
    END
  END s_axis_tdata[24]
  PIN s_axis_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.592 0.24 92.616 ;
    END
  END s_axis_tdata[25]
  PIN s_axis_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.392 0.24 91.416 ;
    END
  END s_axis_tdata[26]
  PIN s_axis_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 90.192 0.24 90.216 ;
    END
  END s_axis_tdata[27]
  PIN s_axis_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.992 0.24 89.016 ;
    END
  END s_axis_tdata[28]
  PIN s_axis_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.792 0.24 87.816 ;
    END
  END s_axis_tdata[29]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 120.096 0.24 120.12 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.592 0.24 86.616 ;
    END
  END s_axis_tdata[30]
  PIN s_axis_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.392 0.24 85.416 ;
    END
  END s_axis_tdata[31]
  PIN s_axis_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.192 0.24 84.216 ;
    END
  END s_axis_tdata[32]
  PIN s_axis_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.992 0.24 83.016 ;
    END
  END s_axis_tdata[33]
  PIN s_axis_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.792 0.24 81.816 ;
    END
  END s_axis_tdata[34]
  PIN s_axis_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.592 0.24 80.616 ;
    END
  END s_axis_tdata[35]
  PIN s_axis_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.392 0.24 79.416 ;
    END
  END s_axis_tdata[36]
  PIN s_axis_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.192 0.24 78.216 ;
    END
  END s_axis_tdata[37]
  PIN s_axis_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.992 0.24 77.016 ;
    END
  END s_axis_tdata[38]
  PIN s_axis_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.792 0.24 75.816 ;
    END
  END s_axis_tdata[39]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 118.896 0.24 118.92 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.592 0.24 74.616 ;
    END
  END s_axis_tdata[40]
  PIN s_axis_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.392 0.24 73.416 ;
    END
  END s_axis_tdata[41]
  PIN s_axis_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.24 72.216 ;
    END
  END s_axis_tdata[42]
  PIN s_axis_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.24 71.016 ;
    END
  END s_axis_tdata[43]
  PIN s_axis_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.792 0.24 69.816 ;
    END
  END s_axis_tdata[44]
  PIN s_axis_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.64 0.24 68.664 ;
    END
  END s_axis_tdata[45]
  PIN s_axis_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.44 0.24 67.464 ;
    END
  END s_axis_tdata[46]
  PIN s_axis_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.24 0.24 66.264 ;
    END
  END s_axis_tdata[47]
  PIN s_axis_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.04 0.24 59.064 ;
    END
  END s_axis_tdata[48]
  PIN s_axis_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.84 0.24 57.864 ;
    END
  END s_axis_tdata[49]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 117.696 0.24 117.72 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.24 56.664 ;
    END
  END s_axis_tdata[50]
  PIN s_axis_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.44 0.24 55.464 ;
    END
  END s_axis_tdata[51]
  PIN s_axis_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.24 54.264 ;
    END
  END s_axis_tdata[52]
  PIN s_axis_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.04 0.24 53.064 ;
    END
  END s_axis_tdata[53]
  PIN s_axis_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.84 0.24 51.864 ;
    END
  END s_axis_tdata[54]
  PIN s_axis_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.64 0.24 50.664 ;
    END
  END s_axis_tdata[55]
  PIN s_axis_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.44 0.24 49.464 ;
    END
  END s_axis_tdata[56]
  PIN s_axis_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 48.24 0.24 48.264 ;
    END
  END s_axis_tdata[57]
  PIN s_axis_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 47.04 0.24 47.064 ;
    END
  END s_axis_tdata[58]
  PIN s_axis_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 45.84 0.24 45.864 ;
    END
  END s_axis_tdata[59]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 116.544 0.24 116.568 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 44.64 0.24 44.664 ;
    END
  END s_axis_tdata[60]
  PIN s_axis_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 43.488 0.24 43.512 ;
    END
  END s_axis_tdata[61]
  PIN s_axis_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 42.288 0.24 42.312 ;
    END
  END s_axis_tdata[62]
  PIN s_axis_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 41.088 0.24 41.112 ;
    END
  END s_axis_tdata[63]
  PIN s_axis_tdata[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 39.888 0.24 39.912 ;
    END
  END s_axis_tdata[64]
  PIN s_axis_tdata[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 38.688 0.24 38.712 ;
    END
  END s_axis_tdata[65]
  PIN s_axis_tdata[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 37.488 0.24 37.512 ;
    END
  END s_axis_tdata[66]
  PIN s_axis_tdata[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 36.288 0.24 36.312 ;
    END
  END s_axis_tdata[67]
  PIN s_axis_tdata[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 35.088 0.24 35.112 ;
    END
  END s_axis_tdata[68]
  PIN s_axis_tdata[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 33.888 0.24 33.912 ;
    END
  END s_axis_tdata[69]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 115.344 0.24 115.368 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 32.688 0.24 32.712 ;
    END
  END s_axis_tdata[70]
  PIN s_axis_tdata[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 31.488 0.24 31.512 ;
    END
  END s_axis_tdata[71]
  PIN s_axis_tdata[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 30.288 0.24 30.312 ;
    END
  END s_axis_tdata[72]
  PIN s_axis_tdata[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 29.088 0.24 29.112 ;
    END
  END s_axis_tdata[73]
  PIN s_axis_tdata[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 27.888 0.24 27.912 ;
    END
  END s_axis_tdata[74]
  PIN s_axis_tdata[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 26.688 0.24 26.712 ;
    END
  END s_axis_tdata[75]
  PIN s_axis_tdata[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 25.488 0.24 25.512 ;
    END
  END s_axis_tdata[76]
  PIN s_axis_tdata[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 24.288 0.24 24.312 ;
    END
  END s_axis_tdata[77]
  PIN s_axis_tdata[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 23.088 0.24 23.112 ;
    END
  END s_axis_tdata[78]
  PIN s_axis_tdata[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 21.888 0.24 21.912 ;
    END
  END s_axis_tdata[79]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 114.144 0.24 114.168 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 20.688 0.24 20.712 ;
    END
  END s_axis_tdata[80]
  PIN s_axis_tdata[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.536 0.24 19.56 ;
    END
  END s_axis_tdata[81]
  PIN s_axis_tdata[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 18.336 0.24 18.36 ;
    END
  END s_axis_tdata[82]
  PIN s_axis_tdata[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 17.136 0.24 17.16 ;
    END
  END s_axis_tdata[83]
  PIN s_axis_tdata[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 15.936 0.24 15.96 ;
    END
  END s_axis_tdata[84]
  PIN s_axis_tdata[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 14.736 0.24 14.76 ;
    END
  END s_axis_tdata[85]
  PIN s_axis_tdata[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 13.536 0.24 13.56 ;
    END
  END s_axis_tdata[86]
  PIN s_axis_tdata[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 12.336 0.24 12.36 ;
    END
  END s_axis_tdata[87]
  PIN s_axis_tdata[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 11.136 0.24 11.16 ;
    END
  END s_axis_tdata[88]
  PIN s_axis_tdata[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.936 0.24 9.96 ;
    END
  END s_axis_tdata[89]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 112.944 0.24 112.968 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.736 0.24 8.76 ;
    END
  END s_axis_tdata[90]
  PIN s_axis_tdata[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.536 0.24 7.56 ;
    END
  END s_axis_tdata[91]
  PIN s_axis_tdata[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.336 0.24 6.36 ;
    END
  END s_axis_tdata[92]
  PIN s_axis_tdata[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.136 0.24 5.16 ;
    END
  END s_axis_tdata[93]
  PIN s_axis_tdata[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 3.936 0.24 3.96 ;
    END
  END s_axis_tdata[94]
  PIN s_axis_tdata[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.736 0.24 2.76 ;
    END
  END s_axis_tdata[95]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 111.744 0.24 111.768 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.24 0.24 60.264 ;
    END
  END s_axis_tlast
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.24 63.864 ;
    END
  END s_axis_tready
  PIN s_axis_tuser[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.64 0.24 62.664 ;
    END
  END s_axis_tuser[0]
  PIN s_axis_tuser[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.44 0.24 61.464 ;
    END
  END s_axis_tuser[1]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.04 0.24 65.064 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.904 0 47.928 0.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.456 0 9.48 0.24 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.792 0 33.816 0.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 0 58.104 0.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.416 0 82.44 0.24 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.752 0 106.776 0.24 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.088 0 131.112 0.24 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.424 0 155.448 0.24 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.712 0 179.736 0.24 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.2 0 19.224 0.24 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.488 0 43.512 0.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.824 0 67.848 0.24 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.16 0 92.184 0.24 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.496 0 116.52 0.24 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 0 140.856 0.24 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 0 165.144 0.24 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.456 0 189.48 0.24 ;
    END
  END scan_out[7]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  196.424 2.151 196.968 123.129 ;
        RECT  189.512 2.151 190.056 123.129 ;
        RECT  182.6 2.151 183.144 123.129 ;
        RECT  175.688 2.151 176.232 123.129 ;
        RECT  168.776 2.151 169.32 123.129 ;
        RECT  161.864 2.151 162.408 123.129 ;
        RECT  154.952 2.151 155.496 123.129 ;
        RECT  148.04 2.151 148.584 123.129 ;
        RECT  141.128 2.151 141.672 123.129 ;
        RECT  134.216 2.151 134.76 123.129 ;
        RECT  127.304 2.151 127.848 123.129 ;
        RECT  120.392 2.151 120.936 123.129 ;
        RECT  113.48 2.151 114.024 123.129 ;
        RECT  106.568 2.151 107.112 123.129 ;
        RECT  99.656 2.151 100.2 123.129 ;
        RECT  92.744 2.151 93.288 123.129 ;
        RECT  85.832 2.151 86.376 123.129 ;
        RECT  78.92 2.151 79.464 123.129 ;
        RECT  72.008 2.151 72.552 123.129 ;
        RECT  65.096 2.151 65.64 123.129 ;
        RECT  58.184 2.151 58.728 123.129 ;
        RECT  51.272 2.151 51.816 123.129 ;
        RECT  44.36 2.151 44.904 123.129 ;
        RECT  37.448 2.151 37.992 123.129 ;
        RECT  30.536 2.151 31.08 123.129 ;
        RECT  23.624 2.151 24.168 123.129 ;
        RECT  16.712 2.151 17.256 123.129 ;
        RECT  9.8 2.151 10.344 123.129 ;
        RECT  2.888 2.151 3.432 123.129 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  192.968 2.151 193.512 123.129 ;
        RECT  186.056 2.151 186.6 123.129 ;
        RECT  179.144 2.151 179.688 123.129 ;
        RECT  172.232 2.151 172.776 123.129 ;
        RECT  165.32 2.151 165.864 123.129 ;
        RECT  158.408 2.151 158.952 123.129 ;
        RECT  151.496 2.151 152.04 123.129 ;
        RECT  144.584 2.151 145.128 123.129 ;
        RECT  137.672 2.151 138.216 123.129 ;
        RECT  130.76 2.151 131.304 123.129 ;
        RECT  123.848 2.151 124.392 123.129 ;
        RECT  116.936 2.151 117.48 123.129 ;
        RECT  110.024 2.151 110.568 123.129 ;
        RECT  103.112 2.151 103.656 123.129 ;
        RECT  96.2 2.151 96.744 123.129 ;
        RECT  89.288 2.151 89.832 123.129 ;
        RECT  82.376 2.151 82.92 123.129 ;
        RECT  75.464 2.151 76.008 123.129 ;
        RECT  68.552 2.151 69.096 123.129 ;
        RECT  61.64 2.151 62.184 123.129 ;
        RECT  54.728 2.151 55.272 123.129 ;
        RECT  47.816 2.151 48.36 123.129 ;
        RECT  40.904 2.151 41.448 123.129 ;
        RECT  33.992 2.151 34.536 123.129 ;
        RECT  27.08 2.151 27.624 123.129 ;
        RECT  20.168 2.151 20.712 123.129 ;
        RECT  13.256 2.151 13.8 123.129 ;
        RECT  6.344 2.151 6.888 123.129 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER LVTP ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER RVTN ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER RVTP ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER SLVTN ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER SLVTP ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER M1 ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER M2 ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER M3 ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER M4 ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER M5 ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER M6 ;
     RECT  0.000 0.000 198.936 125.280 ;
    LAYER M7 ;
     RECT  0.000 0.000 198.936 125.280 ;
  END
END taupo_dtm
END LIBRARY
