{
  "bench": {
    "plusargs": [
      "+test=workload +seed=1"
    ]
  }
}
