Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 7
DensityRate 1  0

DensityModel 0

Metal 2 OVER
WIDTH Table 1 entries:  0.2

Metal 2 OVER 1
DIST count 3 width 0.2
0.21 0.000117 1.6e-05 0.00022
0.42 8.4e-05 0.00022
0.63 0 6.7e-05 0.00022
END DIST

END DensityModel 0
