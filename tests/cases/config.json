{
  "run": "config",
  "defaults": {"prior": "steep", "rate": "capacity", "mode": "periodic", "pattern": "traffic_gaps"},
  "scenarios": [
    {"name": "initial", "window": 4096, "entropy": 0},
    {"name": "longer_window", "window": 4160, "entropy": 3},
    {"name": "entropy_only", "window": 4160, "entropy": 6},
    {"name": "entropy_upper_bits", "window": 4096, "entropy": 4294967289},
    {"name": "window_below_minimum", "window": 256, "entropy": 7}
  ]
}
