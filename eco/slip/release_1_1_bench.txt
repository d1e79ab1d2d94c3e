Release 1.1 RTL, bench from a copy of the repository with eco/slip/bench.patch applied: tests/bench/run.sh OUT --run "+test=idle_loss +seed=8"
ERROR 4898.204 ns [idle_loss] restart: lane 7 wrote loss ts 4990 pos 1 count 23 after a map write moved lane 3 onto locked lane 7's source 371 cycles into its hunt, in its slip cycle
ERROR 4898.204 ns [idle_loss] restart: lane 3 wrote loss ts 4996 pos 1 count 27 after a map write moved lane 3 onto locked lane 7's source 371 cycles into its hunt, in its slip cycle
ERROR 4898.204 ns [idle_loss] restart: lane 7 wrote lock ts 4997 pos 0 count 0 after a map write moved lane 3 onto locked lane 7's source 371 cycles into its hunt, in its slip cycle
ERROR 4898.204 ns [idle_loss] restart: lane 7 wrote loss ts 5002 pos 2 count 28 after a map write moved lane 3 onto locked lane 7's source 371 cycles into its hunt, in its slip cycle
ERROR 4898.204 ns [idle_loss] restart: 115 more records not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 4 wrote loss ts 2297 pos 0 count 30, not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 4 wrote lock ts 2304 pos 0 count 0, not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 4 wrote loss ts 2309 pos 0 count 27, not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 4 wrote lock ts 2316 pos 0 count 0, not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 3 wrote loss ts 2303 pos 1 count 17, not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 3 wrote lock ts 2310 pos 0 count 0, not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 3 wrote loss ts 2315 pos 2 count 26, not expected
ERROR 7381.454 ns [map_slip] main offset 0 (lane 3 compare at ts 2291, new map from ts 2294): lane 3 wrote lock ts 2322 pos 0 count 0, not expected
BENCH FAIL
