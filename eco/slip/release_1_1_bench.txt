Release 1.1 RTL, bench from a copy of the repository with eco/slip/bench.patch applied: tests/bench/run.sh OUT --run "+test=map_slip +seed=14" --run "+test=idle_loss +seed=8"
ERROR 1546.255 ns [map_slip] main offset 0 (lane 3 compare at ts 1250, new map from ts 1253): lane 4 wrote loss ts 1256 pos 0 count 31, not expected
ERROR 1546.255 ns [map_slip] main offset 0 (lane 3 compare at ts 1250, new map from ts 1253): lane 4 wrote lock ts 1263 pos 0 count 0, not expected
ERROR 1546.255 ns [map_slip] main offset 0 (lane 3 compare at ts 1250, new map from ts 1253): lane 4 wrote loss ts 1268 pos 0 count 23, not expected
ERROR 1546.255 ns [map_slip] main offset 0 (lane 3 compare at ts 1250, new map from ts 1253): lane 4 wrote lock ts 1275 pos 0 count 0, not expected
ERROR 1546.255 ns [map_slip] main offset 0 (lane 3 compare at ts 1250, new map from ts 1253): lane 3 wrote loss ts 1262 pos 1 count 24, not expected
ERROR 1546.255 ns [map_slip] main offset 0 (lane 3 compare at ts 1250, new map from ts 1253): lane 3 wrote lock ts 1269 pos 0 count 0, not expected
ERROR 4898.204 ns [idle_loss] restart: lane 7 wrote loss ts 4990 pos 1 count 23 after a map write moved lane 3 onto locked lane 7's source 371 cycles into its hunt, in its slip cycle
ERROR 4898.204 ns [idle_loss] restart: lane 3 wrote loss ts 4996 pos 1 count 27 after a map write moved lane 3 onto locked lane 7's source 371 cycles into its hunt, in its slip cycle
BENCH FAIL
