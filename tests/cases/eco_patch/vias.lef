# generated-by: hand, via definitions for the DEFs of tests/test_eco_patch.py
VIA VIA12 DEFAULT
  LAYER M1 ;
  LAYER V1 ;
  LAYER M2 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
  LAYER V2 ;
  LAYER M3 ;
END VIA23
