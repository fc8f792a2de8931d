VERSION 5.8 ;
MACRO lohja_demod
  CLASS BLOCK ;
  SIZE 3331.78 BY 2086.24 ;
  OBS
    LAYER nwell ;
     RECT  0 0 3331.78 2086.24 ;
    LAYER li1 ;
     RECT  0 0 3331.78 2086.24 ;
    LAYER met1 ;
     RECT  0 0 3331.78 2086.24 ;
    LAYER met2 ;
     RECT  0 0 3331.78 2086.24 ;
    LAYER met3 ;
     RECT  0 0 3331.78 2086.24 ;
    LAYER met4 ;
     RECT  0 0 3331.78 2086.24 ;
    LAYER met5 ;
     RECT  0 0 3331.78 2086.24 ;
  END
END lohja_demod
END LIBRARY
