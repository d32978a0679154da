# Release 1.0, the start of the release 1.1 patch: its commit and the SHA-256 of its final DEF (run 07)
START_COMMIT := 75a177177ab79339468ed3d40e459a2d5669698e
START_DEF_SHA256 := 504ced273f441ee639219cb768875c4e257a46c4830bf82c4c677f7eca4cf9c4
