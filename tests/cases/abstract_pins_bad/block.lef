# A block abstract for the abstract_pins bad case: pin a_in has its own wire running on along
# its track (joined), and pin b_in is overlapped by a wire that crosses it off its track, which
# would be a short and must stop the script.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.424 0.5 5.448 ;
    END
  END a_in
  PIN b_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.384 0.5 6.408 ;
    END
  END b_in
  OBS
    LAYER M4 ;
     RECT  0 5.424 0.533 5.448 ;
     RECT  0.3 6.3 0.324 6.5 ;
  END
END block

END LIBRARY
