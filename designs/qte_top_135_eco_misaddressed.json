{
  "note": "Release 2.1: the misaddressed-allocation runs beyond the twelve that designs/qte_top_135_eco.json can hold",
  "bench": {
    "plusargs": [
      "+test=misaddressed +seed=13 +period_ns=7.407",
      "+test=misaddressed_clear +seed=14 +period_ns=7.407",
      "+test=misaddressed_pairs +seed=15 +period_ns=7.407",
      "+test=misaddressed_resets +seed=16 +period_ns=7.407",
      "+test=misaddressed_phase +seed=17 +period_ns=7.407 +mux_period_ns=37.0",
      "+test=misaddressed_phase +seed=18 +period_ns=7.407 +mux_period_ns=37.1 +mux_phase_ns=9.3",
      "+test=misaddressed +seed=19 +period_ns=8.695",
      "+test=misaddressed_clear +seed=20 +period_ns=8.695",
      "+test=misaddressed_pairs +seed=21 +period_ns=8.695",
      "+test=misaddressed_phase +seed=22 +period_ns=8.695",
      "+test=misaddressed_resets +seed=23 +period_ns=16",
      "+test=misaddressed_clear +seed=24 +period_ns=16"
    ]
  }
}
