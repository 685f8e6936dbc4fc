VERSION 5.8 ;
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO FILLERxp5_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.27 ;
END FILLERxp5_ASAP7_75t_R
MACRO DECAPx1_ASAP7_75t_R
  CLASS CORE SPACER ;
  SIZE 0.216 BY 0.27 ;
END DECAPx1_ASAP7_75t_R
MACRO NAND2x1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.378 BY 0.27 ;
END NAND2x1_ASAP7_75t_R
MACRO DFHV2Xx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
END DFHV2Xx1_ASAP7_75t_R
END LIBRARY
