====================================
Global placement without routability
====================================

Global placement of the top (stand-in netlist, 10,174 instances) ran in
routability mode first. The mode never reached its target and spent most
of the stage inflating cells::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0967
    [INFO GPL-1012] Total routability artificial inflation: 66994.09 (+43.56%)

The placer's estimate is far from the global router's. A global route of
the same floorplan used 12 to 13% of the Metal2 to Metal5 resources either
way, so placement now runs without the mode. The following table compares
the two runs.

==============================  ===================  ===================
Figure                          Routability mode     Plain
==============================  ===================  ===================
Placement iterations            2,594                369
Wall time of the stage (min)    about 5              1.7 with the route
Global route usage              12.91%               12.10%
Global route overflow           53                   51
==============================  ===================  ===================

The overflow sits in single tiles (at most 2 on any layer) and is left to
the router. Not checked here: detailed routing.
