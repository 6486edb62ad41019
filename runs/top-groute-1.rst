top-groute-1
============

Global route of the top (M2 to M7) after top-cts-3 left 432 tracks of overflow, 344 of them on M6::

    M6              943126        181844           19.28%             1 /  0 / 344
    Total          4081274        556646           13.64%             3 /  0 / 432
    [INFO GRT-9011] Tightest area (161.9, 13.7) (164.2, 16.0) um: 102% of what detailed routing can fill

M6 is the one horizontal layer free over the SRAMs and the lanes. The lanes' figure and capture outputs cross
the band on it to the divider at the centre and the capture columns, and the M6 supply straps already take a
third of its tracks. With the stock 25% kept back on every layer, the router had too little of it. Fix: 10% is
kept back on M6 and M7 and 25% on M2 to M5.

=====================  ============  ============
figure                 top-groute-1  top-groute-2
=====================  ============  ============
overflow (tracks)      432           0
setup WNS, SS (ps)     +10.3         +5.0
hold WNS, FF (ps)      +10.0         +9.6
cell area (um2)        45,287        45,244
=====================  ============  ============

Unchecked: detailed routing of top-groute-1, which was not run with overflow left.
