# -----------------------------------------------------------------------------
# handoff_lef_without_macro.lef : slice abstract that lost its macro
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO gab_slice_spare
  FOREIGN gab_slice_spare 0 0 ;
  CLASS BLOCK ;
  SIZE 65.664 BY 139.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.796 139.788 32.868 139.86 ;
    END
  END clk
END gab_slice_spare

END LIBRARY
