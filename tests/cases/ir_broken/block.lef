VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
END block
END LIBRARY
