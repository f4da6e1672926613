# ============================================================================
# wrong_pin_side.lef : stand-in views for the floorplan check's failing case
# ============================================================================
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO memory_stub
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
END memory_stub
MACRO logic_stub
  CLASS CORE ;
  SIZE 45.61 BY 100 ;
END logic_stub
END LIBRARY
