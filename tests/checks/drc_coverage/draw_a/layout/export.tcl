set ::so::def "tests/checks/drc_coverage/tiny.def"
