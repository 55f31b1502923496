# Cells that repair and buffering add have their supply pins unconnected until the next
# global_connect, which ORFS runs only in its final report.
global_connect
