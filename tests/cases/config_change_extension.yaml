title: ConfigChange onto a running list with the cycle extended to the change time
cycles: 2400
port:
  gate_en: true
gate:
  changes:
    - cycle: 0
      base_ns: 0
      cycle_time_ns: 1000
      cycle_ext_ns: 600
      entries:
        - {interval_ns: 500, gates: 0x01}
        - {interval_ns: 500, gates: 0x00}
    - cycle: 1000
      base_ns: 200
      cycle_time_ns: 3000
      entries:
        - {interval_ns: 2000, gates: 0x01}
        - {interval_ns: 1000, gates: 0x00}
queues:
  - queue: 0
    frames:
      - {length: 60, count: 40, ready_ns: 0}
expect:
  swaps_ns: [1000, 9200]
