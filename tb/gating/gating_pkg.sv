package gating_pkg;

  typedef enum int {
    SETUP,
    TRAFFIC,
    SETTLE,
    IDLE,
    DISABLE,
    DISABLED,
    DONE
  } phase_t;

  phase_t phase = SETUP;

  // rising edges of each gate cell's output, by the gate's instance path below the design
  int traffic_edges [string];
  int idle_edges [string];
  int disabled_edges [string];

endpackage
