def stand-in
