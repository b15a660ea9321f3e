# Bad inputs of the pin edge congestion report

## 1 Cases

Both guides are generated. They were cut from the route guide of the placed database, written by `write_guides` after `global_route -allow_congestion` with the flow's layer adjustment of 0.25 on M2-M7. Each must make `scripts/pin_edge_congestion.py` print the FAIL line below, end with `PIN EDGE CONGESTION FAIL` and exit with status 1.

| File                  | Made by                       | Expected FAIL line                                                      |
|-----------------------|-------------------------------|-------------------------------------------------------------------------|
| `cut_mid_line.guide`  | `head -c 3000 route.guide`    | `FAIL  .../cut_mid_line.guide line 122 unparsed: 127110 94050 127`      |
| `cut_after_net.guide` | `head -n 188 route.guide`     | `FAIL  59723 of 59733 routable nets have no guide, for example _000010_` |

The second file is well formed, so only the comparison with the nets of the database can find the cut.

## 2 Running

The cases are run against the placed database, and the database dump goes to a folder of its own:

```
python3 scripts/pin_edge_congestion.py --guide tests/cases/pin_edge_congestion/cut_mid_line.guide \
    --db build/flow/results/asap7/rkm_mover/base/3_place.odb --work build/congestion/cases
```
