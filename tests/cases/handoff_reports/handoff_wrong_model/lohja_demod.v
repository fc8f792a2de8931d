v stand-in
