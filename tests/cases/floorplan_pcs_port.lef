# Partition abstract of main, outline only
VERSION 5.8 ;
MACRO pcs_port
  CLASS BLOCK ;
  SIZE 227.34 BY 115.83 ;
END pcs_port
END LIBRARY
