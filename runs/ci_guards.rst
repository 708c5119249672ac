Guard on constraints that match nothing
=======================================

The timer only warns when a name in the SDC matches no object, so the
floorplan and placement rules of ``tools/pnr.mk`` fail when their log holds
such a warning. The guard was run once on a bad input: a copy of the
cluster's SDC with one extra line naming a port that does not exist::

    set_false_path -from [get_ports no_such_port]

The cluster's floorplan script ran on that copy into a scratch folder, and
the rule's test then found the warnings and stopped::

    [WARNING STA-0366] port 'no_such_port' not found.
    [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
    guard: floorplan: a constraint matches nothing

On the committed constraints neither the floorplan nor the placement log of
any level holds such a line. The floorplan check was shown to fail on a
cluster with one SRAM turned R90 (see the first placement record). Placement
stops on untimed endpoints through ``check_setup``. That stop was provoked
once with a copy of the cluster's SDC whose mesh output list leaves out
``egress_data``, run through the cluster's placement script in a scratch
folder::

    Warning: There are 96 unconstrained endpoints.
    Error: place.tcl, 11 the constraints leave endpoints or registers untimed

The run ended with exit code 1 and wrote no placed database.
