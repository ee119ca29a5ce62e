Extraction Rules for OpenRCX

DIAGMODEL ON

LayerCount 5
DensityRate 1  0

DensityModel 0

Metal 1 RESOVER
WIDTH Table 1 entries:  0.2

Metal 1 RESOVER 0
DIST count 3 width 0.2
0 0 0 0.0004
0 0.42 0 0.0004
0.42 0 0.42 0.0004
END DIST

Metal 1 OVER
WIDTH Table 1 entries:  0.2

Metal 1 OVER 0
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 1 UNDER
WIDTH Table 1 entries:  0.2

Metal 1 UNDER 2
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 1 UNDER 3
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 1 UNDER 4
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 1 UNDER 5
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 1 DIAGUNDER
WIDTH Table 1 entries:  0.2

Metal 1 DIAGUNDER 2
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 1 DIAGUNDER 3
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 1 DIAGUNDER 4
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 1 DIAGUNDER 5
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 2 RESOVER
WIDTH Table 1 entries:  0.2

Metal 2 RESOVER 0
DIST count 3 width 0.2
0 0 0 0.0004
0 0.42 0 0.0004
0.42 0 0.42 0.0004
END DIST

Metal 2 OVER
WIDTH Table 1 entries:  0.2

Metal 2 OVER 0
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 2 OVER 1
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 2 UNDER
WIDTH Table 1 entries:  0.2

Metal 2 UNDER 3
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 2 UNDER 4
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 2 UNDER 5
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 2 DIAGUNDER
WIDTH Table 1 entries:  0.2

Metal 2 DIAGUNDER 3
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 2 DIAGUNDER 4
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 2 DIAGUNDER 5
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 2 OVERUNDER
WIDTH Table 1 entries:  0.2

Metal 2 OVER 1 UNDER 3
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 2 OVER 1 UNDER 4
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 2 OVER 1 UNDER 5
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 RESOVER
WIDTH Table 1 entries:  0.2

Metal 4 RESOVER 0
DIST count 3 width 0.2
0 0 0 0.0004
0 0.42 0 0.0004
0.42 0 0.42 0.0004
END DIST

Metal 4 OVER
WIDTH Table 1 entries:  0.2

Metal 4 OVER 0
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 OVER 1
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 OVER 2
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 OVER 3
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 UNDER
WIDTH Table 1 entries:  0.2

Metal 4 UNDER 5
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 DIAGUNDER
WIDTH Table 1 entries:  0.2

Metal 4 DIAGUNDER 5
DIST count 3 width 0.2
0 0 0 0.0002
0.21 0 0 0.0002
0.42 0 0 0.0002
END DIST

Metal 4 OVERUNDER
WIDTH Table 1 entries:  0.2

Metal 4 OVER 1 UNDER 5
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 OVER 2 UNDER 5
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 4 OVER 3 UNDER 5
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 5 RESOVER
WIDTH Table 1 entries:  0.2

Metal 5 RESOVER 0
DIST count 3 width 0.2
0 0 0 0.0004
0 0.42 0 0.0004
0.42 0 0.42 0.0004
END DIST

Metal 5 OVER
WIDTH Table 1 entries:  0.2

Metal 5 OVER 0
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 5 OVER 1
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 5 OVER 2
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 5 OVER 3
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

Metal 5 OVER 4
DIST count 2 width 0.2
0.21 0.0001 2e-05 0.0002
0.42 0 8e-05 0.0002
END DIST

END DensityModel 0
