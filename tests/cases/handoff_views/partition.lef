VERSION 5.8 ;
MACRO lmr_part
  CLASS BLOCK ;
  SIZE 2030.4 BY 1360.8 ;
END lmr_part
END LIBRARY
