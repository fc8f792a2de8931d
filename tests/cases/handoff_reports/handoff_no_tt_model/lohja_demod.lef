lef stand-in
