# Partition abstract, outline only
VERSION 5.8 ;
MACRO pcs_port
  CLASS BLOCK ;
  SIZE 237.6 BY 120.96 ;
END pcs_port
END LIBRARY
