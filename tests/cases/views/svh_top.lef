# Abstract of a small stand-in for svh_top, with out_tdata[1] on the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO svh_top
  CLASS BLOCK ;
  FOREIGN svh_top 0 0 ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.948 0 1.972 0.084 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.908 0 2.932 0.084 ;
    END
  END core_rst_n
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.948 0.084 1.972 ;
    END
  END ring_clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.868 0 3.892 0.084 ;
    END
  END scan_en
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.828 0 4.852 0.084 ;
    END
  END scan_mode
  PIN cmd_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.948 9.916 1.972 10 ;
    END
  END cmd_tvalid
  PIN cmd_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.908 9.916 2.932 10 ;
    END
  END cmd_tdata[0]
  PIN cmd_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.868 9.916 3.892 10 ;
    END
  END cmd_tdata[1]
  PIN cmd_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.828 9.916 4.852 10 ;
    END
  END cmd_tready
  PIN out_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 1.948 20 1.972 ;
    END
  END out_tvalid
  PIN out_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.916 2.908 20 2.932 ;
    END
  END out_tdata[0]
  PIN out_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.788 9.916 5.812 10 ;
    END
  END out_tdata[1]
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 2.908 0.084 2.932 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 3.868 0.084 3.892 ;
    END
  END ring_in_data[1]
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 4.828 0.084 4.852 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.788 0.084 5.812 ;
    END
  END ring_out_data[1]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.788 0 5.812 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.748 0 6.772 0.084 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.708 0 7.732 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.668 0 8.692 0.084 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 4 1.08 5.6 8.92 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 8 1.08 9.6 8.92 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
    LAYER M2 ;
      RECT 0 0 20 10 ;
    LAYER M3 ;
      RECT 0 0 20 10 ;
    LAYER M4 ;
      RECT 0.2 0.2 19.8 9.8 ;
    LAYER M5 ;
      RECT 0.2 0.2 19.8 9.8 ;
    LAYER M6 ;
      RECT 0 0 20 10 ;
    LAYER M7 ;
      RECT 0 0 20 10 ;
  END
END svh_top

END LIBRARY
