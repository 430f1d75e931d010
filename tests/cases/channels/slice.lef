VERSION 5.8 ;
MACRO apg_slice
  CLASS BLOCK ;
  SIZE 130.032 BY 90.72 ;
END apg_slice
END LIBRARY
