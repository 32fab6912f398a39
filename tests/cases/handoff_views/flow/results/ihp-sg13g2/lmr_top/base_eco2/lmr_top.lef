VERSION 5.8 ;
MACRO lmr_top
  CLASS BLOCK ;
  SIZE 8264.64 BY 1735.02 ;
END lmr_top
END LIBRARY
