VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO temp_supply_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN temp_supply_sensor 0 0 ;
  SIZE 250 BY 200 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249 40.19 250 40.45 ;
    END
  END clk
  PIN start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249 33.47 250 33.73 ;
    END
  END start
  PIN channel
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.2 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249 26.75 250 27.01 ;
    END
  END channel
  PIN result[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 134.27 0 134.53 1 ;
    END
  END result[0]
  PIN result[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 140.99 0 141.25 1 ;
    END
  END result[1]
  PIN result[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 147.71 0 147.97 1 ;
    END
  END result[2]
  PIN result[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 154.43 0 154.69 1 ;
    END
  END result[3]
  PIN result[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 161.15 0 161.41 1 ;
    END
  END result[4]
  PIN result[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 167.87 0 168.13 1 ;
    END
  END result[5]
  PIN result[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 174.59 0 174.85 1 ;
    END
  END result[6]
  PIN result[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 181.31 0 181.57 1 ;
    END
  END result[7]
  PIN result[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 188.03 0 188.29 1 ;
    END
  END result[8]
  PIN result[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 194.75 0 195.01 1 ;
    END
  END result[9]
  PIN result[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 201.47 0 201.73 1 ;
    END
  END result[10]
  PIN result[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 208.19 0 208.45 1 ;
    END
  END result[11]
  PIN done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.4 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT 249 20.03 250 20.29 ;
    END
  END done
  PIN vdda
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 100 190 120 200 ;
    END
  END vdda
  PIN vssa
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 20 190 40 200 ;
    END
  END vssa
  OBS
    LAYER Metal1 ;
      RECT 0 0 250 200 ;
    LAYER Metal2 ;
      RECT 0 1.5 250 200 ;
      RECT 0 0 133.77 1.5 ;
      RECT 135.03 0 140.49 1.5 ;
      RECT 141.75 0 147.21 1.5 ;
      RECT 148.47 0 153.93 1.5 ;
      RECT 155.19 0 160.65 1.5 ;
      RECT 161.91 0 167.37 1.5 ;
      RECT 168.63 0 174.09 1.5 ;
      RECT 175.35 0 180.81 1.5 ;
      RECT 182.07 0 187.53 1.5 ;
      RECT 188.79 0 194.25 1.5 ;
      RECT 195.51 0 200.97 1.5 ;
      RECT 202.23 0 207.69 1.5 ;
      RECT 208.95 0 250 1.5 ;
    LAYER Metal3 ;
      RECT 0 0 248.5 200 ;
      RECT 248.5 0 250 19.53 ;
      RECT 248.5 20.79 250 26.25 ;
      RECT 248.5 27.51 250 32.97 ;
      RECT 248.5 34.23 250 39.69 ;
      RECT 248.5 40.95 250 200 ;
    LAYER Metal4 ;
      RECT 0 0 250 200 ;
    LAYER Metal5 ;
      RECT 0 0 250 200 ;
    LAYER TopMetal1 ;
      RECT 0 0 250 188 ;
      RECT 0 188 18 200 ;
      RECT 42 188 98 200 ;
      RECT 122 188 250 200 ;
    LAYER TopMetal2 ;
      RECT 0 0 250 200 ;
  END
END temp_supply_sensor

END LIBRARY
