VERSION 5.8 ;
MACRO zomba_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 65.556 BY 113.04 ;
END zomba_lane
END LIBRARY
