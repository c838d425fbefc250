# Revision B: the ECO on revision A's routed database and its checks
