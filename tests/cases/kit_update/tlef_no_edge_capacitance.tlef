# Bad input for tests/kit_update_fail.sh: met2 has no EDGECAPACITANCE
VERSION 5.7 ;

LAYER li1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.17 ;
  EDGECAPACITANCE 40E-6 ;
  CAPACITANCE CPERSQDIST 37E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END li1

LAYER met1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.14 ;
  EDGECAPACITANCE 40E-6 ;
  CAPACITANCE CPERSQDIST 26E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END met1

LAYER met2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.14 ;
  CAPACITANCE CPERSQDIST 17E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END met2

LAYER met3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.3 ;
  EDGECAPACITANCE 41E-6 ;
  CAPACITANCE CPERSQDIST 12E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END met3

LAYER met4
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.3 ;
  EDGECAPACITANCE 37E-6 ;
  CAPACITANCE CPERSQDIST 8E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END met4

LAYER met5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 1.6 ;
  EDGECAPACITANCE 39E-6 ;
  CAPACITANCE CPERSQDIST 6E-6 ;
  RESISTANCE RPERSQ 0.125 ;
END met5

END LIBRARY
