{
  "plusargs": [
    "+test=workload +seed=1",
    "+test=identical +seed=2",
    "+test=repeats +seed=3",
    "+test=shifted +seed=4",
    "+test=constant +seed=5",
    "+test=tlast +seed=6",
    "+test=backpressure +seed=7",
    "+test=single +seed=12",
    "+test=apb,window +seed=8",
    "+test=core_reset +seed=9",
    "+test=apb_reset +seed=10",
    "+test=both_resets +seed=11"
  ]
}
