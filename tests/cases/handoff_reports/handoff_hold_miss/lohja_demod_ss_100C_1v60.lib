library (lohja_demod_ss_100C_1v60) {
  cell ("lohja_demod") {
  }
}
