r03: first global route of the port partition
==============================================

The port partition's placed database of commit 8a93ca5 was routed globally
with ``make groute-lsu_port`` (M2 to M6, 4 threads), to check the track use
across its vertical centre line before any detailed routing.

From ``build/lsu_port/logs/9_groute.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              256272         90825           35.44%             0 /  0 /  0
    M4              265104        104416           39.39%             0 /  0 /  0
    M6              197333         58207           29.50%             0 /  0 /  0
    Total          1318019        360872           27.38%             0 /  0 /  0
    groute: 1178 nets cross the centre line against 945 M4 and 708 M6 tracks

The route has no overflow on any layer. 1,178 nets have guides on both sides
of the centre line, more than the 816 that the plan counted, because the
count includes the ring, the reset and sleep nets and local nets of the
middle banks that straddle the line. Against the 945 M4, 708 M6 and 1,260 M2
tracks across the line they take 40% of the horizontal tracks, and 71% if
they had only M4 and M6. Keeping the staging macros off the line, as placed,
leaves every horizontal layer below 40% use. Worst setup slack with
global-route parasitics is -4.9 ps at SS in ``func`` (TNS -54 ps).

Not run here: detailed routing, the congestion map of the other levels.
