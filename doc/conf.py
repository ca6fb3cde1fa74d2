project = "Post-route timing ECO tool"
master_doc = "index"
exclude_patterns = ["_build"]
