library (lohja_demod_ff_n40C_1v95) {
  cell ("lohja_demod") {
  }
}
