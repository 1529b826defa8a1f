VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.16 ;
  RESISTANCE RPERSQ 0.135 ;
  CAPACITANCE CPERSQDIST 3.49E-05 ;
  EDGECAPACITANCE 3.16E-05 ;
END Metal1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.81E-05 ;
  EDGECAPACITANCE 4.47E-05 ;
END Metal2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  EDGECAPACITANCE 4.48E-05 ;
END Metal3

LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 8.94E-06 ;
  EDGECAPACITANCE 4.50E-05 ;
END Metal4

LAYER Metal5
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 7.13E-06 ;
  EDGECAPACITANCE 4.37E-05 ;
END Metal5

END LIBRARY
