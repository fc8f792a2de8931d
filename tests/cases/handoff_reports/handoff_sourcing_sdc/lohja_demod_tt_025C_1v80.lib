library (lohja_demod_tt_025C_1v80) {
  cell ("lohja_demod") {
  }
}
