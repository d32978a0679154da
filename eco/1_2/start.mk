# Release 1.1, the start of release 1.2: its commit and the full SHA-256 of its final DEF. Run 09's clean rebuild
# matched the 16-digit prefix that its record gives (27e5bdb9151f1efb), and this is that rebuild's full hash.
START_1_1_COMMIT := 3c00a193d09ad65c655f1c2391cabd90aef97f4b
START_1_1_DEF_SHA256 := 27e5bdb9151f1efb79ba2fae2f0fb7214fdbd4d2bc61867db7219e1a9ed77fa5
