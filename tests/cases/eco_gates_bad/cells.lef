VERSION 5.8 ;
MACRO NAND2x1_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END NAND2x1_ASAP7_75t_R
MACRO INVx1_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1_ASAP7_75t_R
MACRO TIELOx1_ASAP7_75t_R
  PIN L
    DIRECTION OUTPUT ;
  END L
END TIELOx1_ASAP7_75t_R
END LIBRARY
