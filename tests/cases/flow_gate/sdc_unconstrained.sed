# Expect: unconstrained endpoints
s/ event_\* / /
