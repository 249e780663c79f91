Extraction Rules for OpenRCX
# Bad input for tests/kit_update_fail.sh: a row of Metal 4 has three numbers

DIAGMODEL ON

LayerCount 6
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.17

Metal 1 RESOVER 0
DIST count 2 width 0.17
0 0 0 0.068
0 0.3 0 0.068
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.17

Metal 1 OVER 0
DIST count 2 width 0.17
0.17 8.6e-05 9.4e-06 0.034
1.7 0 3.9e-05 0.034
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.14

Metal 2 RESOVER 0
DIST count 2 width 0.14
0 0 0 0.068
0 0.3 0 0.068
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.14

Metal 2 OVER 0
DIST count 2 width 0.14
0.14 8.6e-05 9.4e-06 0.034
1.7 0 3.9e-05 0.034
END DIST

Metal 3 RESOVER
WIDTH Table 1 entries:  0.14

Metal 3 RESOVER 0
DIST count 2 width 0.14
0 0 0 0.068
0 0.3 0 0.068
END DIST

Metal 3 OVER
WIDTH Table 1 entries:  0.14

Metal 3 OVER 0
DIST count 2 width 0.14
0.14 8.6e-05 9.4e-06 0.034
1.7 0 3.9e-05 0.034
END DIST

Metal 4 RESOVER
WIDTH Table 1 entries:  0.3

Metal 4 RESOVER 0
DIST count 2 width 0.3
0 0 0 0.068
0 0.3 0 0.068
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.3

Metal 4 OVER 0
DIST count 2 width 0.3
0.3 8.6e-05 0.034
1.7 0 3.9e-05 0.034
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.3

Metal 5 RESOVER 0
DIST count 2 width 0.3
0 0 0 0.068
0 0.3 0 0.068
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.3

Metal 5 OVER 0
DIST count 2 width 0.3
0.3 8.6e-05 9.4e-06 0.034
1.7 0 3.9e-05 0.034
END DIST

Metal 6 RESOVER
WIDTH Table 1 entries:  1.6

Metal 6 RESOVER 0
DIST count 2 width 1.6
0 0 0 0.068
0 0.3 0 0.068
END DIST

Metal 6 OVER
WIDTH Table 1 entries:  1.6

Metal 6 OVER 0
DIST count 2 width 1.6
1.6 8.6e-05 9.4e-06 0.034
1.7 0 3.9e-05 0.034
END DIST

END DensityModel 0
